// Self-checking testbench of desna_sch against the reference model
module desna_sch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sch_pkg::*;
  import sch_model_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int BIST_CYCLES = 2560;
  localparam int GRANT_CYCLE = 19;
  localparam logic [31:0] ID_VALUE = 32'h4453_0100 | TAG_WIDTH;
  localparam logic [31:0] STATUS_ADDRESS = 32'h4;
  localparam logic [1:0] IDLE = 2'd0, BUSY = 2'd1, NONSEQ = 2'd2, SEQ = 2'd3;
  localparam int QUANTUM = 0, INCREMENT = 1, COUNT = 2, CREDIT = 3;
  localparam int NO_LIMIT = 32'h7fff_ffff;

  // pins
  logic              clk = 1'b0;
  logic              rst_n;
  logic              hresetn;
  logic [31:0]       arr_valid;
  logic [159:0]      arr_output;
  logic [63:0]       arr_class;
  logic              slot_sync;
  logic [31:0]       gnt_valid;
  logic [159:0]      gnt_output;
  logic [63:0]       gnt_class;
  logic [31:0]       xbar_valid;
  logic [159:0]      xbar_input;
  logic              xbar_load;
  logic              hsel;
  logic [31:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [2:0]        hburst;
  logic [3:0]        hprot;
  logic              hmastlock;
  logic              hready;
  logic [31:0]       hwdata;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              test_mode;
  logic              scan_en;
  logic [17:0]       scan_in;
  logic [17:0]       scan_out;
  logic              bist_start;
  logic              bist_done;
  logic              bist_fail;

  desna_sch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .arr_valid  (arr_valid),
    .arr_output (arr_output),
    .arr_class  (arr_class),
    .slot_sync  (slot_sync),
    .gnt_valid  (gnt_valid),
    .gnt_output (gnt_output),
    .gnt_class  (gnt_class),
    .xbar_valid (xbar_valid),
    .xbar_input (xbar_input),
    .xbar_load  (xbar_load),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  // clock
  real period_ns = 1.111;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // run selection
  string  test_name = "full";
  int     seed = 1;
  bit     verbose = 0;
  longint watchdog_cycles = 400000;

  // Random numbers, the same in every simulator. The arrival driver has a stream of
  // its own, because it runs at the same edge as the test sequence.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned traffic_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int unsigned random32();
    return next_random(random_state);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit random_chance(real probability);
    return (real'(random32()) / 4294967296.0) < probability;
  endfunction

  function automatic int unsigned traffic32();
    return next_random(traffic_state);
  endfunction

  function automatic int pick_bit(logic [31:0] mask);
    int chosen = -1;
    int seen = 0;
    for (int k = 0; k < 32; k++)
      if (mask[k]) begin
        seen++;
        if (traffic32() % seen == 0) chosen = k;
      end
    return chosen;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient--;
    return quotient;
  endfunction

  // ------------------------------------------------------------------------
  // Cycle state, updated by the monitor at every rising edge

  longint cycle = 0;
  bit     fabric_in_reset = 0;
  bit     fabric_reset_seen = 0;
  longint fabric_low_cycle = 0;
  longint fabric_high_cycle = 0;
  bit     bus_in_reset = 0;
  bit     bus_reset_seen = 0;
  longint bus_low_cycle = 0;
  longint bus_high_cycle = 0;
  bit     in_test_mode = 0;
  longint test_low_cycle = -1000;

  bit     running = 0;
  longint slot0_cycle = 0;
  int     now_slot = -1;
  int     now_phase = -1;

  // what the pins held in the cycle that just ended
  longint      seen_cycle;
  logic        seen_rst_n, seen_hresetn, seen_test_mode, seen_slot_sync, seen_xbar_load;
  logic [31:0] seen_gnt_valid, seen_xbar_valid;
  logic [159:0] seen_gnt_output, seen_xbar_input;
  logic [63:0] seen_gnt_class;
  logic [31:0] seen_arr_valid;
  logic [159:0] seen_arr_output;
  logic [63:0] seen_arr_class;
  logic        seen_hreadyout, seen_hresp;
  logic [31:0] seen_hrdata;
  logic        seen_bist_start, seen_bist_done, seen_bist_fail;
  logic        last_bist_start = 1'b0;

  // failure: only the first is reported, and the run then ends with no pass line
  bit failed = 0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // Model and its comparisons

  sch_model model;

  // unbounded tags on the same stimulus, kept only by runs that judge shares against them
  sch_model unbounded_model;

  typedef struct packed {
    logic [PORTS-1:0]   valid;
    logic [PORTS*5-1:0] destination;
    logic [PORTS*2-1:0] traffic_class;
  } arrival_pins_t;

  arrival_pins_t arrivals_by_slot[int];
  int            last_arrival_slot = -1;
  slot_pins_t    expected_pins[int];
  slot_pins_t    observed_pins[int];
  longint        compared_slots = 0;
  longint        compared_grants = 0;

  // configuration operations seen at the bus, placed into slots by their completion
  typedef enum int {OP_QUANTUM, OP_INCREMENT, OP_READ} op_kind_t;

  typedef struct {
    op_kind_t kind;
    int       index;
    int       value;
    longint   done_cycle;
    int       fixed_slot;
    int       pieces;
  } config_op_t;

  config_op_t config_ops[$];

  // the bus access in flight and one abandoned by a bus reset hold the model back
  bit bus_busy = 0;
  int bus_issue_slot = 0;
  bit abandoned_busy = 0;
  int abandoned_slot = 0;

  // the first queue access after a bus reset may wait for an older request
  bit bus_drain = 0;

  // STATUS checks that need the model to have reached a slot
  typedef struct {
    int          slot;
    logic [7:0]  overflow;
    logic [7:0]  awake;
    longint      address_cycle;
    int          clear_slot [TILES];
  } status_check_t;

  status_check_t status_checks[$];
  int            overflow_events[TILES][$];
  int            overflow_clear_slot[TILES] = '{default: 0};
  bit            status_defaults = 0;

  // Tiles that the model leaves with nothing to do after a slot (no backlog, no lead,
  // no grant waiting for its service), and tiles with a backlog. A queue-window access
  // keeps its tile busy until the cycle given here.
  logic [TILES-1:0] quiet_after[int];
  logic [TILES-1:0] backlog_after[int];
  longint           config_busy_until[TILES] = '{default: 0};
  int               asleep_checks = 0;
  int               awake_checks = 0;

  // grant counts over a window of slots, and VOQs that must stay backlogged in it
  int grant_tally[PORTS][PORTS];
  int unbounded_tally[PORTS][PORTS];
  int tally_first = NO_LIMIT;
  int tally_last = -1;
  int watch_input[$];
  int watch_output[$];
  bit watch_failed = 0;
  string watch_message;

  // Bins that lay in a gap the model closed, while a run tracks them. The step must
  // lie in bin 0 then, as it does while a backlogged VOQ stays at lead 0.
  bit tracking_gaps = 0;
  bit gap_spanned [sch_model_pkg::BINS];

  // figures
  longint cycle0_queue[$];
  longint last_match_cycle = -1;
  longint max_match_interval = 0;
  longint max_grant_latency = 0;

  function automatic int config_op_slot(config_op_t op);
    longint relative;
    longint slot;
    longint phase;
    if (op.fixed_slot != NO_LIMIT) return op.fixed_slot;
    relative = op.done_cycle - slot0_cycle;
    slot = floor_div(relative, SLOT_CYCLES);
    phase = relative - slot * SLOT_CYCLES;
    // The configuration read is in phase 9, so a completion in phases 10 to 15
    // belongs to its own slot and one in phases 0 to 9 to the slot before.
    return int'(phase >= 10 ? slot : slot - 1);
  endfunction

  function automatic void apply_config_ops(int last_slot);
    while (config_ops.size() > 0) begin
      config_op_t op = config_ops[0];
      int slot = config_op_slot(op);
      queue_address_t address = decode_address(op.index);
      if (op.kind == OP_INCREMENT) begin
        while (op.pieces < CLASSES && slot - 3 + op.pieces <= last_slot) begin
          model.write_increment_word(address.input_port, address.output_port, op.pieces, op.value);
          if (unbounded_model != null)
            unbounded_model.write_increment_word(address.input_port, address.output_port, op.pieces, op.value);
          op.pieces++;
        end
        config_ops[0] = op;
        if (op.pieces < CLASSES) break;
      end else begin
        if (slot > last_slot) break;
        if (op.kind == OP_QUANTUM) begin
          model.write_quantum(address.input_port, address.output_port, address.traffic_class, op.value);
          if (unbounded_model != null)
            unbounded_model.write_quantum(address.input_port, address.output_port, address.traffic_class, op.value);
        end else begin
          int expected = model.read_field(op.index);
          if (op.value != expected)
            fail($sformatf("register read in slot %0d of queue (%0d, %0d, %0d) field %0d: expected %0d, read %0d",
                           slot, address.input_port, address.output_port, address.traffic_class,
                           address.field, expected, op.value));
        end
      end
      void'(config_ops.pop_front());
    end
  endfunction

  function automatic string describe_difference(int slot, slot_pins_t expected, slot_pins_t observed);
    string text = $sformatf("slot %0d:", slot);
    for (int i = 0; i < PORTS; i++) begin
      if (expected.gnt_valid[i] != observed.gnt_valid[i] ||
          expected.gnt_output[5*i +: 5] != observed.gnt_output[5*i +: 5] ||
          expected.gnt_class[2*i +: 2] != observed.gnt_class[2*i +: 2])
        text = {text, $sformatf(" grant of input %0d expected %s, seen %s;", i,
                expected.gnt_valid[i] ? $sformatf("output %0d class %0d", expected.gnt_output[5*i +: 5], expected.gnt_class[2*i +: 2]) : "none",
                observed.gnt_valid[i] ? $sformatf("output %0d class %0d", observed.gnt_output[5*i +: 5], observed.gnt_class[2*i +: 2]) : "none")};
      if (expected.xbar_valid[i] != observed.xbar_valid[i] ||
          expected.xbar_input[5*i +: 5] != observed.xbar_input[5*i +: 5])
        text = {text, $sformatf(" crossbar of output %0d expected %s, seen %s;", i,
                expected.xbar_valid[i] ? $sformatf("input %0d", expected.xbar_input[5*i +: 5]) : "none",
                observed.xbar_valid[i] ? $sformatf("input %0d", observed.xbar_input[5*i +: 5]) : "none")};
    end
    return text;
  endfunction

  function automatic void compare_slot(int slot);
    slot_pins_t expected = expected_pins[slot];
    slot_pins_t observed = observed_pins[slot];
    if (observed !== expected) fail(describe_difference(slot, expected, observed));
    compared_slots++;
    for (int i = 0; i < PORTS; i++)
      if (observed.gnt_valid[i]) begin
        compared_grants++;
        if (slot >= tally_first && slot <= tally_last) grant_tally[i][observed.gnt_output[5*i +: 5]]++;
      end
    expected_pins.delete(slot);
    observed_pins.delete(slot);
  endfunction

  function automatic void record_tile_activity(int slot);
    logic [TILES-1:0] quiet = '1;
    logic [TILES-1:0] backlog = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (model.grant_valid[i]) quiet[i / TILE_INPUTS] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        if (model.backlogged(i, j)) backlog[i / TILE_INPUTS] = 1'b1;
        if (model.lead[i][j] != 0) quiet[i / TILE_INPUTS] = 1'b0;
      end
    end
    quiet_after[slot] = quiet & ~backlog;
    backlog_after[slot] = backlog;
  endfunction

  // The awake bits show the tile gates in phase 15 of the slot before the read. A tile
  // must be awake there if it holds a backlog after that slot. It must be asleep if the
  // model left it with nothing to do after each of the three slots before the read and
  // no queue-window access for it was under way, because its one-cycle outputs and its
  // last commit are over by then.
  function automatic void check_awake(status_check_t check);
    int r = check.slot;
    if (r < 3 || !backlog_after.exists(r - 1)) return;
    for (int t = 0; t < TILES; t++) begin
      bit asleep = check.address_cycle > config_busy_until[t];
      for (int k = r - 3; k < r; k++)
        if (!quiet_after.exists(k) || !quiet_after[k][t]) asleep = 0;
      if (backlog_after[r - 1][t]) begin
        awake_checks++;
        if (check.awake[t] !== 1'b1)
          fail($sformatf("STATUS read in slot %0d: tile %0d asleep with a backlog", r, t));
      end else if (asleep) begin
        asleep_checks++;
        if (check.awake[t] !== 1'b0)
          fail($sformatf("STATUS read in slot %0d: tile %0d awake with nothing to do since slot %0d", r, t, r - 3));
      end
    end
  endfunction

  function automatic void check_status_overflow();
    while (status_checks.size() > 0 && status_checks[0].slot <= model.slot) begin
      status_check_t check = status_checks.pop_front();
      for (int t = 0; t < TILES; t++) begin
        bit expected = 0;
        for (int k = 0; k < overflow_events[t].size(); k++)
          if (overflow_events[t][k] >= check.clear_slot[t] && overflow_events[t][k] < check.slot) expected = 1;
        if (check.overflow[t] !== expected)
          fail($sformatf("STATUS read in slot %0d: overflow bit of tile %0d is %b, expected %b", check.slot, t, check.overflow[t], expected));
      end
      check_awake(check);
    end
  endfunction

  // the lowest gap of the model's next slot, from its leads and the pending updates of
  // its services, empty (high below low) if there is none
  function automatic void lowest_gap(output int low, output int high);
    bit occupied [sch_model_pkg::BINS];
    int empty_run = 0;
    foreach (occupied[b]) occupied[b] = b == 0;
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) occupied[model.lead[i][j] / sch_model_pkg::BIN_WIDTH] = 1;
    for (int i = 0; i < PORTS; i++)
      if (model.grant_valid[i]) begin
        int j = model.grant_output[i];
        longint pending = model.lead[i][j] + model.increment[i][j][model.grant_class[i]];
        if (pending > MAX_LEAD) pending = MAX_LEAD;
        occupied[pending / sch_model_pkg::BIN_WIDTH] = 1;
      end
    low = 0;
    high = -1;
    for (int b = 0; b < sch_model_pkg::BINS; b++) begin
      if (!occupied[b]) begin
        empty_run++;
      end else begin
        if (empty_run >= 2) begin
          low = b - empty_run;
          high = b - 1;
          return;
        end
        empty_run = 0;
      end
    end
  endfunction

  // Runs the model over every slot whose arrivals are known and whose earlier
  // configuration accesses have all been placed.
  function automatic void evaluate_model();
    int limit = NO_LIMIT;
    if (!running) return;
    if (bus_busy && bus_issue_slot < limit) limit = bus_issue_slot;
    if (abandoned_busy && abandoned_slot < limit) limit = abandoned_slot;
    while (model.slot <= last_arrival_slot && model.slot <= limit) begin
      int slot = model.slot;
      arrival_t lanes[PORTS];
      arrival_pins_t pins = arrivals_by_slot[slot];
      slot_pins_t expected;
      bit [TILES-1:0] dropped;
      longint closings = model.closings;
      int gap_low = 0;
      int gap_high = -1;
      apply_config_ops(slot - 1);
      for (int i = 0; i < PORTS; i++) begin
        lanes[i].valid = pins.valid[i];
        lanes[i].destination = pins.destination[5*i +: 5];
        lanes[i].traffic_class = pins.traffic_class[2*i +: 2];
      end
      if (tracking_gaps) lowest_gap(gap_low, gap_high);
      dropped = model.run_slot(lanes, expected);
      if (model.errors.size() > 0) fail(model.errors[0]);
      if (tracking_gaps && model.closings != closings)
        for (int b = gap_low; b <= gap_high; b++) gap_spanned[b] = 1;
      if (unbounded_model != null) begin
        slot_pins_t unbounded_pins;
        void'(unbounded_model.run_slot(lanes, unbounded_pins));
        if (unbounded_model.errors.size() > 0) fail({"unbounded ", unbounded_model.errors[0]});
        if (slot >= tally_first && slot <= tally_last)
          for (int i = 0; i < PORTS; i++)
            if (unbounded_pins.gnt_valid[i]) unbounded_tally[i][unbounded_pins.gnt_output[5*i +: 5]]++;
      end
      for (int t = 0; t < TILES; t++)
        if (dropped[t]) overflow_events[t].push_back(slot);
      record_tile_activity(slot);
      if (slot >= tally_first && slot <= tally_last)
        foreach (watch_input[k])
          if (!model.backlogged(watch_input[k], watch_output[k]) && !watch_failed) begin
            watch_failed = 1;
            watch_message = $sformatf("VOQ (%0d, %0d) ran empty in slot %0d", watch_input[k], watch_output[k], slot);
          end
      arrivals_by_slot.delete(slot);
      expected_pins[slot] = expected;
      if (observed_pins.exists(slot)) compare_slot(slot);
    end
    check_status_overflow();
  endfunction

  function automatic void restart_comparisons();
    arrivals_by_slot.delete();
    expected_pins.delete();
    observed_pins.delete();
    config_ops.delete();
    status_checks.delete();
    cycle0_queue.delete();
    last_arrival_slot = -1;
    last_match_cycle = -1;
    quiet_after.delete();
    backlog_after.delete();
    for (int t = 0; t < TILES; t++) begin
      overflow_events[t].delete();
      overflow_clear_slot[t] = 0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // BIST expectations

  typedef enum int {BIST_UNKNOWN, BIST_CLEARED, BIST_RUNNING, BIST_FINISHED} bist_state_t;

  bist_state_t bist_state = BIST_UNKNOWN;
  longint      bist_start_cycle = 0;
  longint      bist_done_cycle = 0;
  longint      sram_free_cycle = -1;
  bit          bist_blocking = 0;
  int          bist_runs = 0;

  // fault planted in an SRAM model, and the one the current run started with
  string       planted_fault = "";
  string       bist_run_fault = "";

  function automatic void check_bist(longint ended);
    if (seen_bist_start === 1'b1 && last_bist_start === 1'b0) begin
      bit fabric_settled = fabric_in_reset ? (ended >= fabric_low_cycle + 4) : (ended >= fabric_high_cycle + 4);
      bit bus_settled = !bus_in_reset && ended >= bus_high_cycle + 4;
      if (!fabric_settled || !bus_settled)
        fail("bench drove bist_start too close to a reset edge");
      if (fabric_in_reset && bist_state != BIST_RUNNING) begin
        bist_state = BIST_RUNNING;
        bist_start_cycle = ended;
        bist_run_fault = planted_fault;
        bist_runs++;
      end
    end
    last_bist_start = seen_bist_start;

    if (bus_in_reset) begin
      if (ended >= bus_low_cycle + 4) begin
        if (bist_state == BIST_RUNNING) sram_free_cycle = ended;
        bist_state = BIST_CLEARED;
      end
      else if (bist_state != BIST_RUNNING) bist_state = BIST_UNKNOWN;
    end

    case (bist_state)
      BIST_CLEARED:
        if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0)
          fail($sformatf("bist_done %b bist_fail %b with no BIST run since the bus reset", seen_bist_done, seen_bist_fail));
      BIST_RUNNING:
        if (ended > bist_start_cycle + 4) begin
          if (seen_bist_done === 1'b1) begin
            if (ended < bist_start_cycle + BIST_CYCLES)
              fail($sformatf("bist_done after %0d cycles, a March C- run takes %0d", ended - bist_start_cycle, BIST_CYCLES));
            if (bist_run_fault == "" && seen_bist_fail !== 1'b0)
              fail("bist_fail with no fault planted in any SRAM model");
            if (bist_run_fault != "" && seen_bist_fail !== 1'b1)
              fail({"BIST missed a planted fault, bist_fail low after the run with ", bist_run_fault});
            bist_state = BIST_FINISHED;
            bist_done_cycle = ended;
            sram_free_cycle = ended;
            $display("[%0t] BIST run %0d done after %0d cycles, bist_fail %b%s", $time, bist_runs, ended - bist_start_cycle,
                     seen_bist_fail, bist_run_fault == "" ? "" : {" with ", bist_run_fault});
          end else if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0) begin
            fail("bist_done or bist_fail not low during a BIST run");
          end else if (ended > bist_start_cycle + BIST_CYCLES + 64) begin
            fail("BIST run did not finish");
          end
        end
      BIST_FINISHED:
        if (seen_bist_done !== 1'b1 || seen_bist_fail !== (bist_run_fault != ""))
          fail($sformatf("bist_done %b bist_fail %b after a %s run", seen_bist_done, seen_bist_fail,
                         bist_run_fault == "" ? "passing" : "failing"));
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Monitor

  function automatic void start_slots(longint ended);
    longint free_cycle = fabric_high_cycle;
    if (bist_blocking) begin
      if (bist_state == BIST_RUNNING) fail("slot_sync while BIST still drives the SRAMs");
      if (sram_free_cycle > free_cycle) free_cycle = sram_free_cycle;
    end
    if (ended + 1 < free_cycle + SWEEP_CYCLES)
      fail($sformatf("slot 0 starts %0d cycles after the SRAMs were free, the sweep takes %0d", ended + 1 - free_cycle, SWEEP_CYCLES));
    running = 1;
    slot0_cycle = ended + 1;
    model.reset();
    if (unbounded_model != null) unbounded_model.reset();
    status_defaults = 1;
    $display("[%0t] slot 0 starts %0d cycles after the fabric reset release", $time, slot0_cycle - fabric_high_cycle);
  endfunction

  function automatic void check_quiet(string when);
    if (seen_slot_sync !== 1'b0 || seen_xbar_load !== 1'b0 || seen_gnt_valid !== '0 || seen_xbar_valid !== '0)
      fail($sformatf("outputs not quiet %s: slot_sync %b xbar_load %b gnt_valid %h xbar_valid %h",
                     when, seen_slot_sync, seen_xbar_load, seen_gnt_valid, seen_xbar_valid));
  endfunction

  function automatic void observe_load(longint ended);
    slot_pins_t observed = '0;
    int slot;
    longint latency;
    if (cycle0_queue.size() == 0) fail("xbar_load with no slot waiting for its grants");
    latency = ended - cycle0_queue.pop_front();
    slot = int'(floor_div(ended - GRANT_CYCLE - slot0_cycle, SLOT_CYCLES));
    if (latency != GRANT_CYCLE)
      fail($sformatf("xbar_load %0d cycles after a slot's cycle 0, expected %0d", latency, GRANT_CYCLE));
    if (latency > max_grant_latency) max_grant_latency = latency;
    if ($isunknown(seen_gnt_valid) || $isunknown(seen_xbar_valid)) fail("unknown grant or crossbar valid bits");
    observed.gnt_valid = seen_gnt_valid;
    observed.xbar_valid = seen_xbar_valid;
    for (int i = 0; i < PORTS; i++) begin
      if (seen_gnt_valid[i]) begin
        observed.gnt_output[5*i +: 5] = seen_gnt_output[5*i +: 5];
        observed.gnt_class[2*i +: 2] = seen_gnt_class[2*i +: 2];
      end
      if (seen_xbar_valid[i]) observed.xbar_input[5*i +: 5] = seen_xbar_input[5*i +: 5];
    end
    if (seen_gnt_valid != '0) begin
      if (last_match_cycle >= 0 && ended - last_match_cycle > max_match_interval)
        max_match_interval = ended - last_match_cycle;
      last_match_cycle = ended;
    end
    if (verbose)
      for (int i = 0; i < PORTS; i++)
        if (observed.gnt_valid[i])
          $display("slot %0d: grant input %0d output %0d class %0d", slot, i, observed.gnt_output[5*i +: 5], observed.gnt_class[2*i +: 2]);
    observed_pins[slot] = observed;
    if (expected_pins.exists(slot)) compare_slot(slot);
  endfunction

  function automatic void check_cycle(longint ended);
    // fabric reset: quiet from the fourth cycle after the pin falls
    if (fabric_in_reset || (!running && ended < fabric_low_cycle + 4)) begin
      if (ended >= fabric_low_cycle + 4) check_quiet("during the fabric reset");
    end else if (!running) begin
      if (seen_slot_sync === 1'b1) begin
        if (seen_xbar_load !== 1'b0 || seen_gnt_valid !== '0 || seen_xbar_valid !== '0)
          check_quiet("before slot 0");
        start_slots(ended);
      end else begin
        longint free_cycle = fabric_high_cycle;
        if (bist_blocking && bist_state == BIST_RUNNING) free_cycle = ended;
        else if (bist_blocking && sram_free_cycle > free_cycle) free_cycle = sram_free_cycle;
        check_quiet("before slot 0");
        if (ended > free_cycle + SWEEP_CYCLES + 64) fail("no slot_sync after the sweep");
      end
    end else if (running) begin
      longint relative = ended - slot0_cycle;
      int slot = int'(relative / SLOT_CYCLES);
      int phase = int'(relative % SLOT_CYCLES);
      if (seen_slot_sync !== (phase == SLOT_CYCLES - 1))
        fail($sformatf("slot_sync %b in phase %0d of slot %0d", seen_slot_sync, phase, slot));
      if (phase == 0) begin
        arrival_pins_t pins;
        pins.valid = seen_arr_valid;
        pins.destination = seen_arr_output;
        pins.traffic_class = seen_arr_class;
        arrivals_by_slot[slot] = pins;
        if (verbose)
          for (int i = 0; i < PORTS; i++)
            if (pins.valid[i])
              $display("slot %0d: arrival input %0d output %0d class %0d", slot, i, pins.destination[5*i +: 5], pins.traffic_class[2*i +: 2]);
        last_arrival_slot = slot;
        cycle0_queue.push_back(ended);
      end
      if (seen_xbar_load === 1'b1) observe_load(ended);
      else if (seen_xbar_load !== 1'b0) fail("xbar_load unknown");
      else if (phase == GRANT_CYCLE - SLOT_CYCLES && slot >= 1) fail($sformatf("no xbar_load for slot %0d", slot - 1));
      else if (seen_gnt_valid !== '0 || seen_xbar_valid !== '0)
        fail($sformatf("grants or crossbar settings valid without xbar_load: %h %h", seen_gnt_valid, seen_xbar_valid));
    end

    // bus reset: hreadyout high from the fourth cycle
    if (bus_in_reset && ended >= bus_low_cycle + 4 && seen_hreadyout !== 1'b1)
      fail("hreadyout not high during the bus reset");

    check_bist(ended);
  endfunction

  always @(posedge clk) begin
    longint ended;
    ended = cycle;

    seen_cycle      = ended;
    seen_rst_n      = rst_n;
    seen_hresetn    = hresetn;
    seen_test_mode  = test_mode;
    seen_slot_sync  = slot_sync;
    seen_xbar_load  = xbar_load;
    seen_gnt_valid  = gnt_valid;
    seen_gnt_output = gnt_output;
    seen_gnt_class  = gnt_class;
    seen_xbar_valid = xbar_valid;
    seen_xbar_input = xbar_input;
    seen_arr_valid  = arr_valid;
    seen_arr_output = arr_output;
    seen_arr_class  = arr_class;
    seen_hreadyout  = hreadyout;
    seen_hresp      = hresp;
    seen_hrdata     = hrdata;
    seen_bist_start = bist_start;
    seen_bist_done  = bist_done;
    seen_bist_fail  = bist_fail;

    // The bench checks its own side of the rule for leaving test mode, which wants
    // both resets from 4 cycles before test_mode falls to 4 cycles after.
    if (seen_test_mode !== 1'b0) begin
      if (!in_test_mode) begin
        in_test_mode = 1;
        if (seen_rst_n !== 1'b0 || seen_hresetn !== 1'b0) fail("bench raised test_mode outside the resets");
      end
    end else if (in_test_mode) begin
      in_test_mode = 0;
      test_low_cycle = ended;
      if (seen_rst_n !== 1'b0 || seen_hresetn !== 1'b0 || ended < fabric_low_cycle + 5 || ended < bus_low_cycle + 5)
        fail("bench lowered test_mode less than 4 cycles into the resets");
    end
    if ((seen_rst_n === 1'b1 && fabric_in_reset) || (seen_hresetn === 1'b1 && bus_in_reset))
      if (in_test_mode || ended < test_low_cycle + 5) fail("bench released a reset less than 4 cycles after test_mode fell");

    // The tiles' chains must stay low at the pins outside test mode, since the top's flow
    // constraints time them at the shift budget alone.
    if (seen_test_mode === 1'b0 && scan_out[15:0] !== '0) fail("a tile chain's scan_out moved outside test mode");

    // resets as sampled
    if (seen_rst_n !== 1'b1) begin
      if (!fabric_in_reset) begin
        fabric_in_reset = 1;
        fabric_reset_seen = 1;
        fabric_low_cycle = ended;
        running = 0;
        restart_comparisons();
      end
    end else if (fabric_in_reset) begin
      fabric_in_reset = 0;
      fabric_high_cycle = ended;
      bist_blocking = (bist_state == BIST_RUNNING);
    end
    if (seen_hresetn !== 1'b1) begin
      if (!bus_in_reset) begin
        bus_in_reset = 1;
        bus_reset_seen = 1;
        bus_low_cycle = ended;
      end
    end else if (bus_in_reset) begin
      bus_in_reset = 0;
      bus_high_cycle = ended;
      bus_drain = 1;
    end

    // Scan leaves every output unknown, so judging resumes only once the held resets
    // have acted again, which takes as long as after the fall of rst_n.
    if (fabric_reset_seen && bus_reset_seen && !in_test_mode && ended >= test_low_cycle + 4) check_cycle(ended);

    cycle = ended + 1;
    if (running) begin
      now_slot = int'((cycle - slot0_cycle) / SLOT_CYCLES);
      now_phase = int'((cycle - slot0_cycle) % SLOT_CYCLES);
    end else begin
      now_slot = -1;
      now_phase = -1;
    end
    evaluate_model();
    drive_arrivals();

    if (cycle > watchdog_cycles) fail("watchdog: the run took too long");
  end

  // ------------------------------------------------------------------------
  // Arrivals

  real         arrival_rate [PORTS];
  logic [31:0] destination_mask [PORTS];
  logic [3:0]  class_mask [PORTS];
  bit          junk_arrivals = 0;
  arrival_pins_t scheduled[int];

  // Class rounds. Every input sends to the eight outputs of one register group for 32
  // slots, so each VOQ gets four cells per round of 128 slots, in classes that follow
  // a pattern chosen by the VOQ and the round.
  localparam int DWELL_SLOTS = 32;
  localparam int ROUND_SLOTS = 4 * DWELL_SLOTS;
  localparam int CLASS_PATTERNS [4][4] = '{'{0, 1, 2, 3}, '{0, 0, 1, 1}, '{0, 0, 0, 2}, '{1, 1, 1, 1}};

  int class_rounds_first = 0;
  int class_rounds_last = -1;

  function automatic arrival_pins_t plan_class_rounds(int slot);
    arrival_pins_t pins = '0;
    int k = slot - class_rounds_first;
    int round = k / ROUND_SLOTS;
    int group = (k / DWELL_SLOTS) % 4;
    int visit = (k % DWELL_SLOTS) / GROUP_VOQS;
    for (int i = 0; i < PORTS; i++) begin
      int j = GROUP_VOQS * group + (k + i) % GROUP_VOQS;
      int pattern = (i + j + round) % 4;
      int traffic_class = (CLASS_PATTERNS[pattern][visit] + i / 4 + j / 2 + round) % CLASSES;
      pins.valid[i] = 1;
      pins.destination[5*i +: 5] = j[4:0];
      pins.traffic_class[2*i +: 2] = traffic_class[1:0];
    end
    return pins;
  endfunction

  function automatic void set_traffic(int first, int last, real rate, logic [31:0] destinations, logic [3:0] classes = 4'hf);
    for (int i = first; i <= last; i++) begin
      arrival_rate[i] = rate;
      destination_mask[i] = destinations;
      class_mask[i] = classes;
    end
  endfunction

  // An associative array is read only behind exists(). Read inside a conditional
  // expression, the simulator creates the entry first, with the random value of a
  // gate-level start, and then finds it.
  function automatic void schedule_arrival(int slot, int i, int destination, int traffic_class);
    arrival_pins_t pins;
    pins = '0;
    if (scheduled.exists(slot)) pins = scheduled[slot];
    pins.valid[i] = 1;
    pins.destination[5*i +: 5] = destination[4:0];
    pins.traffic_class[2*i +: 2] = traffic_class[1:0];
    scheduled[slot] = pins;
  endfunction

  function automatic arrival_pins_t plan_arrivals(int slot);
    arrival_pins_t pins = '0;
    for (int i = 0; i < PORTS; i++) begin
      logic [31:0] destinations = destination_mask[i];
      if (destinations != '0 && class_mask[i] != '0 && (real'(traffic32()) / 4294967296.0) < arrival_rate[i]) begin
        int destination = pick_bit(destinations);
        int traffic_class = pick_bit({28'b0, class_mask[i]});
        pins.valid[i] = 1;
        pins.destination[5*i +: 5] = destination[4:0];
        pins.traffic_class[2*i +: 2] = traffic_class[1:0];
      end
    end
    if (slot >= class_rounds_first && slot <= class_rounds_last) pins = plan_class_rounds(slot);
    if (scheduled.exists(slot)) begin
      arrival_pins_t forced;
      forced = scheduled[slot];
      for (int i = 0; i < PORTS; i++)
        if (forced.valid[i]) begin
          pins.valid[i] = 1;
          pins.destination[5*i +: 5] = forced.destination[5*i +: 5];
          pins.traffic_class[2*i +: 2] = forced.traffic_class[2*i +: 2];
        end
      scheduled.delete(slot);
    end
    return pins;
  endfunction

  // Arrivals go out in cycle 0 only. Other cycles carry random values when asked,
  // which the scheduler must ignore. They change on the rising edge, after the
  // scheduler has sampled them, so that the test sequence at the falling edge never
  // races with them.
  function automatic void drive_arrivals();
    if (running && now_phase == 0) begin
      arrival_pins_t pins;
      pins = plan_arrivals(now_slot);
      arr_valid  <= pins.valid;
      arr_output <= pins.destination;
      arr_class  <= pins.traffic_class;
    end else if (junk_arrivals) begin
      arr_valid  <= {traffic32()};
      arr_output <= {traffic32(), traffic32(), traffic32(), traffic32(), traffic32()};
      arr_class  <= {traffic32(), traffic32()};
    end else begin
      arr_valid  <= '0;
      arr_output <= '0;
      arr_class  <= '0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_running();
    while (!running) @(negedge clk);
  endtask

  task automatic wait_slots(int count);
    int target;
    wait_running();
    target = now_slot + count;
    while (!(running && now_slot >= target)) @(negedge clk);
  endtask

  // returns at the falling edge inside a cycle of the given phase
  task automatic wait_phase(int phase);
    do @(negedge clk); while (!(running && now_phase == phase));
  endtask

  // ------------------------------------------------------------------------
  // Resets, asserted and released at a random point of the cycle

  task automatic reset_edge_delay();
    @(posedge clk);
    #(period_ns * (0.07 + 0.86 * (real'(random_below(1000)) / 1000.0)));
  endtask

  task automatic assert_fabric_reset();
    reset_edge_delay();
    rst_n = 1'b0;
  endtask

  task automatic release_fabric_reset();
    reset_edge_delay();
    rst_n = 1'b1;
  endtask

  // low across exactly one rising edge
  task automatic one_cycle_fabric_reset();
    @(posedge clk);
    #(period_ns * (0.55 + 0.35 * (real'(random_below(1000)) / 1000.0)));
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * (0.1 + 0.35 * (real'(random_below(1000)) / 1000.0)));
    rst_n = 1'b1;
  endtask

  task automatic assert_bus_reset();
    reset_edge_delay();
    hresetn = 1'b0;
    release_config_tiles(6 * SLOT_CYCLES);
  endtask

  // low across exactly one rising edge
  task automatic one_cycle_bus_reset();
    @(posedge clk);
    #(period_ns * (0.55 + 0.35 * (real'(random_below(1000)) / 1000.0)));
    hresetn = 1'b0;
    release_config_tiles(6 * SLOT_CYCLES);
    @(posedge clk);
    #(period_ns * (0.1 + 0.35 * (real'(random_below(1000)) / 1000.0)));
    hresetn = 1'b1;
  endtask

  // returns so that the next transfer starts in the first cycle after the synchronized release
  task automatic release_bus_reset();
    reset_edge_delay();
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic start_up();
    wait_cycles(6);
    release_bus_reset();
    wait_cycles(3);
    release_fabric_reset();
    wait_running();
  endtask

  // a fabric reset in mid-run, after which the sweep has restored every default
  task automatic restart_scheduler();
    set_traffic(0, PORTS - 1, 0.0, '0);
    assert_fabric_reset();
    wait_cycles(6);
    release_fabric_reset();
    wait_running();
  endtask

  // Test mode as a tester enters and leaves it. The longest chain holds 2,051 flops,
  // so 2,200 shift cycles load every flop of the routed netlist with random bits and
  // leave room for a chain that grows in a later layout.
  localparam int SHIFT_CYCLES = 2200;

  task automatic scan_test();
    assert_bus_reset();
    assert_fabric_reset();
    wait_cycles(6);

    // The design's assertions describe functional operation, and the shift loads its
    // reset registers with random bits too, so they are off until the resets have been
    // released again.
    $assertoff;
    test_mode = 1'b1;

    // shift
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_en = 1'b1;
      scan_in = 18'(random32());
    end

    // one capture
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;

    // leave, with both resets held 4 cycles past the fall
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    release_bus_reset();
    release_fabric_reset();
    $asserton;
  endtask

  task automatic pulse_bist_start();
    @(negedge clk);
    bist_start = 1'b1;
    wait_cycles(3);
    bist_start = 1'b0;
  endtask

  // Faults are set through the SRAM model's package rather than by a path into the
  // design, because a gate-level netlist flattens the hierarchy above the macros.
  function automatic void plant_fault(string instance_name, fakeram7_fault_pkg::fault_kind_t kind,
                                      int word, int data_bit, int other_word, string description);
    if (bist_state == BIST_RUNNING) fail("bench changed the planted fault during a BIST run");
    fakeram7_fault_pkg::fault_kind = kind;
    fakeram7_fault_pkg::fault_instance = instance_name;
    fakeram7_fault_pkg::fault_word = word;
    fakeram7_fault_pkg::fault_bit = data_bit;
    fakeram7_fault_pkg::fault_other_word = other_word;
    planted_fault = kind == fakeram7_fault_pkg::NO_FAULT ? "" : {description, " in ", instance_name};
  endfunction

  function automatic void plant_stuck_bit(string instance_name, int word, int data_bit, bit value);
    plant_fault(instance_name, value ? fakeram7_fault_pkg::STUCK_AT_1 : fakeram7_fault_pkg::STUCK_AT_0,
                word, data_bit, 0, $sformatf("bit %0d of word %0d stuck at %0d", data_bit, word, value));
  endfunction

  function automatic void remove_fault();
    plant_fault("", fakeram7_fault_pkg::NO_FAULT, 0, 0, 0, "");
  endfunction

  // one whole run, started while the scheduler is in reset, with bist_start held to its end if asked
  task automatic complete_bist_run(bit hold = 0);
    int runs = bist_runs;
    if (hold) begin
      @(negedge clk);
      bist_start = 1'b1;
    end else begin
      pulse_bist_start();
    end
    while (bist_runs == runs || bist_state != BIST_FINISHED) @(negedge clk);
    wait_cycles(4);
    bist_start = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit          error;
    logic [31:0] data;
    longint      address_cycle;
    longint      done_cycle;
    int          wait_states;
  } bus_result_t;

  task automatic bus_address(input logic [31:0] address, input bit write, input logic [2:0] size, input logic [1:0] trans);
    @(negedge clk);
    hsel   = 1'b1;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    htrans = trans;
    if (!bus_busy) begin
      bus_busy = 1;
      bus_issue_slot = running ? now_slot : -1;
    end
    if (address[31:16] == 16'h1) config_busy_until[address[15:11] / TILE_INPUTS] = NO_LIMIT;
  endtask

  // An increment write spans four slots, and an access that a bus reset cut off
  // completes in its tile at a time the bench cannot see.
  function automatic void release_config_tiles(longint margin);
    for (int t = 0; t < TILES; t++)
      if (config_busy_until[t] == NO_LIMIT) config_busy_until[t] = cycle + margin;
  endfunction

  task automatic bus_transfer(input logic [31:0] address, input bit write, input logic [31:0] data,
                              output bus_result_t result,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ);
    bit first_error = 0;
    bus_address(address, write, size, trans);
    result.address_cycle = cycle;

    // address phase ends on the edge where hready is high
    do @(negedge clk); while (seen_hreadyout !== 1'b1);
    hsel   = 1'b0;
    htrans = IDLE;
    haddr  = '0;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = data;

    // data phase
    result.wait_states = 0;
    forever begin
      @(negedge clk);
      if ($isunknown({seen_hreadyout, seen_hresp})) fail("hreadyout or hresp unknown in a data phase");
      if (seen_hreadyout) break;
      if (seen_hresp) begin
        if (first_error) fail("ERROR response longer than two cycles");
        first_error = 1;
      end else if (first_error) begin
        fail("ERROR response withdrawn");
      end
      result.wait_states++;
      if (result.wait_states > 200) fail($sformatf("bus access to %h never completed", address));
    end
    result.error = seen_hresp;
    result.data = seen_hrdata;
    result.done_cycle = seen_cycle;
    if (result.error && !first_error) fail($sformatf("one-cycle ERROR response to %h", address));
    if (!result.error && first_error) fail($sformatf("ERROR response to %h ended as OKAY", address));
    bus_busy = 0;
    release_config_tiles(2 * SLOT_CYCLES);
  endtask

  function automatic logic [31:0] queue_address(int i, int j, int c, int field);
    return 32'h1_0000 + ((((i << 9) | (j << 4) | (c << 2) | field)) << 2);
  endfunction

  function automatic int queue_index(int i, int j, int c, int field);
    return (i << 9) | (j << 4) | (c << 2) | field;
  endfunction

  function automatic void record_op(op_kind_t kind, int index, int value, longint done_cycle, int fixed_slot = NO_LIMIT);
    config_op_t op;
    op.kind = kind;
    op.index = index;
    op.value = value;
    op.done_cycle = done_cycle;
    op.fixed_slot = fixed_slot;
    op.pieces = 0;
    config_ops.push_back(op);
  endfunction

  // One queue-window access. Refusals are checked for, and every accepted access is
  // handed to the model at the slot it took place in.
  task automatic queue_access(input int i, input int j, input int c, input int field, input bit write,
                              input int value, input bit expect_error, output bus_result_t result,
                              input bit record = 1);
    int index = queue_index(i, j, c, field);
    bus_transfer(queue_address(i, j, c, field), write, value, result);
    if (result.error !== expect_error)
      fail($sformatf("queue %s of (%0d, %0d, %0d) field %0d value %0d: %s, expected %s",
                     write ? "write" : "read", i, j, c, field, value,
                     result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (result.error) return;
    if (!bus_drain && result.wait_states > (write && field == INCREMENT ? 74 : 26))
      fail($sformatf("queue access took %0d wait states", result.wait_states));
    bus_drain = 0;
    if (!write && result.data[31:16] !== 16'h0) fail($sformatf("queue read data %h has upper bits set", result.data));
    if (!record) return;
    if (write) record_op(field == QUANTUM ? OP_QUANTUM : OP_INCREMENT, index, value, result.done_cycle);
    else       record_op(OP_READ, index, int'(result.data[15:0]), result.done_cycle);
  endtask

  task automatic queue_write(int i, int j, int c, int field, int value, bit expect_error = 0);
    bus_result_t result;
    queue_access(i, j, c, field, 1, value, expect_error, result);
  endtask

  task automatic queue_read(int i, int j, int c, int field, bit expect_error = 0);
    bus_result_t result;
    queue_access(i, j, c, field, 0, 0, expect_error, result);
  endtask

  task automatic write_increment(int i, int j, int value);
    queue_write(i, j, 0, INCREMENT, value);
  endtask

  task automatic expect_register(logic [31:0] address, bit write, logic [31:0] data, bit expect_error,
                                 logic [2:0] size = 3'd2, output bus_result_t result);
    bus_transfer(address, write, data, result, size);
    if (result.error !== expect_error)
      fail($sformatf("%s of %h size %0d: %s, expected %s", write ? "write" : "read", address, size,
                     result.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_id();
    bus_result_t result;
    expect_register(32'h0, 0, 0, 0, 3'd2, result);
    if (result.data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", result.data, ID_VALUE));
    if (result.wait_states != 0) fail("ID read with wait states");
  endtask

  // expected ready bit: 0, 1, or 2 where the sweep may just have ended
  function automatic int expected_ready();
    longint free_cycle = fabric_high_cycle;
    if (running) return 1;
    if (fabric_in_reset) return cycle >= fabric_low_cycle + 5 ? 0 : 2;
    if (bist_blocking && bist_state == BIST_RUNNING) return 0;
    if (bist_blocking && sram_free_cycle > free_cycle) free_cycle = sram_free_cycle;
    return cycle < free_cycle + SWEEP_CYCLES ? 0 : 2;
  endfunction

  // STATUS accesses start in phase 0 while slots run, so that an overflow of the
  // previous slot is already recorded and one of this slot is not yet.
  task automatic status_access(bit write, logic [31:0] data, output logic [31:0] value);
    bus_result_t result;
    int ready;
    logic address_bist_done;
    status_check_t check;
    if (running) wait_phase(SLOT_CYCLES - 1);
    ready = expected_ready();
    address_bist_done = bist_done;
    bus_transfer(STATUS_ADDRESS, write, data, result);
    if (result.error) fail("STATUS access answered ERROR");
    if (result.wait_states != 0) fail("STATUS access with wait states");
    value = result.data;
    if (write) begin
      if (data[1]) status_defaults = 0;
      for (int t = 0; t < TILES; t++)
        if (data[8 + t] && running) overflow_clear_slot[t] = int'(floor_div(result.address_cycle - slot0_cycle, SLOT_CYCLES));
      return;
    end
    if (value[31:24] !== 8'h0) fail($sformatf("STATUS upper bits %h", value));
    if (ready != 2 && value[0] !== ready[0]) fail($sformatf("STATUS.ready %b, expected %0d", value[0], ready));
    if (running && value[1] !== status_defaults)
      fail($sformatf("STATUS reads %h, defaults %b, expected %b", value, value[1], status_defaults));
    if (value[2] !== seen_bist_done && value[2] !== address_bist_done) fail("STATUS.bist_done differs from the pin");
    if (value[3] !== seen_bist_fail) fail("STATUS.bist_fail differs from the pin");
    if (running) begin
      check.slot = int'(floor_div(result.address_cycle - slot0_cycle, SLOT_CYCLES));
      check.overflow = value[15:8];
      check.awake = value[23:16];
      check.address_cycle = result.address_cycle;
      check.clear_slot = overflow_clear_slot;
      status_checks.push_back(check);
    end else begin
      if (value[15:8] !== 8'h0) fail($sformatf("STATUS.overflow %h with no overflow", value[15:8]));
      if (every_tile_awake(result.address_cycle - 1) && value[23:16] !== 8'hff)
        fail($sformatf("STATUS.awake %h in a reset or sweep", value[23:16]));
    end
  endtask

  // Every tile gate is open from the fifth cycle of a scheduler reset to the end of the
  // sweep, and for as long as BIST holds the scheduler in reset.
  function automatic bit every_tile_awake(longint gate_cycle);
    longint free_cycle = fabric_high_cycle;
    if (running) return 0;
    if (fabric_in_reset) return gate_cycle >= fabric_low_cycle + 5;
    if (gate_cycle < fabric_high_cycle + 5) return 0;
    if (bist_blocking && bist_state == BIST_RUNNING) return 1;
    if (bist_blocking && sram_free_cycle > free_cycle) free_cycle = sram_free_cycle;
    return gate_cycle < free_cycle + SWEEP_CYCLES - 8;
  endfunction

  task automatic read_status(output logic [31:0] value);
    status_access(0, 0, value);
  endtask

  task automatic clear_status(logic [31:0] bits);
    logic [31:0] value;
    status_access(1, bits, value);
  endtask

  // ------------------------------------------------------------------------
  // Runs

  // Quanta of 2 to 4 on two VOQs of every register group, one class each
  task automatic write_round_quanta();
    for (int step = 0; step < PORTS / 4; step++)
      for (int i = 0; i < PORTS; i++) begin
        int j = 4 * step + i % 4;
        queue_write(i, j, (i + step) % CLASSES, QUANTUM, 2 + (i + j) % 3);
      end
  endtask

  task automatic run_full();
    int rounds = 4;
    start_up();

    // class rounds, with quantum writes and then credit and count reads
    class_rounds_first = now_slot + 1;
    class_rounds_last = class_rounds_first + rounds * ROUND_SLOTS - 1;
    write_round_quanta();
    while (now_slot < class_rounds_last - 4) begin
      int i = random_below(PORTS);
      int j = random_chance(0.5) ? 4 * random_below(PORTS / 4) + i % 4 : random_below(PORTS);
      queue_read(i, j, random_below(CLASSES), random_chance(0.75) ? CREDIT : COUNT);
    end
    wait_slots(4);

    // then any output and class
    set_traffic(0, PORTS - 1, 1.0, '1);
    wait_slots(64);
    $display("FIGURE match_interval_cycles %0d", max_match_interval);
    $display("FIGURE grant_latency_cycles %0d", max_grant_latency);
  endtask

  task automatic run_load30();
    logic [31:0] status;
    junk_arrivals = 1;
    start_up();
    set_traffic(0, PORTS - 1, 0.3, '1);
    for (int k = 0; k < 20; k++) begin
      wait_slots(9);
      read_status(status);
    end

    // single inputs now and then, so that tiles fall asleep between cells
    set_traffic(0, PORTS - 1, 0.0, '0);
    for (int k = 0; k < 12; k++) begin
      int i = random_below(PORTS);
      set_traffic(i, i, 1.0, 32'h1 << random_below(PORTS));
      wait_slots(1);
      set_traffic(i, i, 0.0, '0);
      wait_slots(random_below(12));
      read_status(status);
    end
    wait_all_quiet();
    expect_awake(8'h00, "after the traffic stopped");
  endtask

  // returns once the model has left every tile with nothing to do for three slots
  task automatic wait_all_quiet();
    int quiet_slots = 0;
    while (quiet_slots < 3) begin
      wait_slots(1);
      if (quiet_after.exists(model.slot - 1) && quiet_after[model.slot - 1] == '1) quiet_slots++;
      else quiet_slots = 0;
    end
  endtask

  // reads STATUS in phase 0 of the next slot and fails unless exactly the given tiles are awake
  task automatic expect_awake(logic [7:0] tiles, string when);
    logic [31:0] status;
    read_status(status);
    if (status[23:16] !== tiles) fail($sformatf("STATUS.awake %h %s, expected %h", status[23:16], when, tiles));
  endtask

  task automatic run_idle();
    logic [31:0] status;
    int start;

    // STATUS.ready must rise with no access during the sweep
    start_up();
    read_status(status);
    if (status[0] !== 1'b1) fail("STATUS.ready low after the sweep");
    read_id();
    wait_slots(3);
    expect_awake(8'h00, "after the sweep");

    // one cell to a sleeping tile, seen awake in the slot after its arrival
    wait_phase(2);
    schedule_arrival(now_slot + 1, 9, 4, 1);
    wait_slots(1);
    expect_awake(8'h04, "in the slot after an arrival to tile 2");
    wait_all_quiet();
    expect_awake(8'h00, "after the lead of tile 2 decayed");

    // every gate closed, then a cell to every tile at once
    start = now_slot + 2;
    for (int t = 0; t < TILES; t++) schedule_arrival(start, 4 * t + t % 4, (7 * t + 5) % PORTS, t % CLASSES);
    start_tally(start, start);
    wait_slots(4);
    for (int t = 0; t < TILES; t++)
      if (grant_tally[4 * t + t % 4][(7 * t + 5) % PORTS] != 1) fail($sformatf("cell to sleeping tile %0d not granted", t));
    wait_all_quiet();
    expect_awake(8'h00, "after every lead decayed");

    // the first transfers after a long quiet spell
    wait_slots(80);
    read_id();
    read_status(status);
  endtask

  // Tiles put to sleep by the decay of their leads and woken by queue-window accesses.
  // Word, kind of access and address phase change with the round, so that over the 16
  // rounds every tile takes reads and writes whose requests reach it in every phase.
  localparam int WAKE_ROUNDS = 16;
  localparam int WAKE_INCREMENT = 2;

  // A request reaches its tile 3 cycles after the address phase of a read, and a cycle
  // later for a write, which the slave checks first. Another offset would only shift
  // the phases, and each tile would still see all 16.
  localparam int WAKE_READ_CYCLES = 3;

  function automatic int wake_input(int t);
    return TILE_INPUTS * t + t % TILE_INPUTS;
  endfunction

  function automatic int wake_output(int t);
    return (7 * t + 5) % PORTS;
  endfunction

  task automatic wake_access(int t, int round);
    int i = TILE_INPUTS * t + round % TILE_INPUTS;
    int j = (7 * round + 3 * t + 1) % PORTS;
    int c = (round + t) % CLASSES;
    int kind = (round + t) % 4;
    int delay = WAKE_READ_CYCLES + (kind % 2 == 0 ? 1 : 0);
    int phase = (round + 5 * t) % SLOT_CYCLES;

    // bus_address drives at the next falling edge
    wait_phase((phase - delay - 1 + 2 * SLOT_CYCLES) % SLOT_CYCLES);
    case (kind)
      0: queue_write(i, j, c, QUANTUM, 1 + (round + t) % 15);
      1: queue_read(i, j, c, (round / 4 + t) % 4);
      2: write_increment(i, j, WAKE_INCREMENT + round % 3);
      default: queue_read(i, j, c, (round / 4 + t + 2) % 4);
    endcase
  endtask

  task automatic run_wake();
    for (int t = 0; t < TILES; t++) write_increment(wake_input(t), wake_output(t), WAKE_INCREMENT);

    for (int round = 0; round < WAKE_ROUNDS; round++) begin
      int start = now_slot + 2;

      // two cells a tile, then nothing until every lead is back at 0
      for (int t = 0; t < TILES; t++) begin
        schedule_arrival(start, wake_input(t), wake_output(t), round % CLASSES);
        schedule_arrival(start + 1, wake_input(t), wake_output(t), (round + 1) % CLASSES);
      end
      while (model.slot < start + 2) @(negedge clk);
      wait_all_quiet();
      expect_awake(8'h00, $sformatf("before the accesses of round %0d", round));

      for (int t = 0; t < TILES; t++) wake_access(t, round);
    end
    wait_all_quiet();
    expect_awake(8'h00, "after the last access");
  endtask

  // Single cells. In each round every input sends one cell to a different output, so
  // over 128 rounds every class queue of every VOQ holds exactly one cell, is served
  // and must not request again in the next slot.
  task automatic run_single();
    logic [31:0] status;
    start_up();
    set_traffic(0, PORTS - 1, 0.0, '0);
    for (int c = 0; c < CLASSES; c++) begin
      for (int shift = 0; shift < PORTS; shift++) begin
        int arrival_slot = now_slot + 2;
        for (int i = 0; i < PORTS; i++)
          schedule_arrival(arrival_slot, i, (i + shift) % PORTS, c);
        wait_slots(3);
      end
    end
    wait_slots(8);
    read_status(status);
  endtask

  // The worked example of the specification, on a model of its own: input 0 alone
  // with VOQs to outputs 1 and 2 at increments 32 and 64.
  task automatic check_model_example();
    sch_model example = new();
    arrival_t lanes[PORTS];
    slot_pins_t pins;
    int pattern[$];
    for (int i = 0; i < PORTS; i++) lanes[i].valid = 0;
    example.count[0][1][0] = 100;
    example.count[0][2][0] = 100;
    for (int c = 0; c < CLASSES; c++) example.increment[0][2][c] = 64;
    for (int slot = 0; slot < 44; slot++) begin
      void'(example.run_slot(lanes, pins));
      if (!pins.gnt_valid[0]) fail("model example: input 0 not granted");
      pattern.push_back(pins.gnt_output[4:0]);
    end
    if (pattern[0] != 1 || pattern[1] != 1 || pattern[2] != 2 || pattern[3] != 2)
      fail($sformatf("model example: slots 0 to 3 grant %0d %0d %0d %0d", pattern[0], pattern[1], pattern[2], pattern[3]));
    begin
      int first = 0;
      for (int slot = 8; slot < 44; slot++)
        if (pattern[slot] == 1) first++;
      if (first < 23 || first > 25) fail($sformatf("model example: %0d of 36 grants to VOQ 1, expected 2:1", first));
    end
    if (example.max_distance > 128) fail($sformatf("model example: tags %0d apart", example.max_distance));
    $display("model example: slots 0 to 3 grant 1 1 2 2, then 2:1, tags at most %0d apart", example.max_distance);
  endtask

  function automatic void start_tally(int first, int last);
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) begin
        grant_tally[i][j] = 0;
        unbounded_tally[i][j] = 0;
      end
    tally_first = first;
    tally_last = last;
    watch_failed = 0;
  endfunction

  task automatic run_weights();
    int inputs[4] = '{8, 13, 18, 27};
    int increments[4] = '{4, 4, 4, 32};
    real expected_share[4] = '{0.32, 0.32, 0.32, 0.04};
    int start;
    int total;

    check_model_example();
    start_up();

    // two VOQs of input 0 at 32 and 64, backlogged behind four competitors first
    write_increment(0, 2, 64);
    set_traffic(0, 4, 1.0, 32'h6);
    wait_slots(40);
    set_traffic(0, 4, 0.0, 32'h6);
    start = now_slot + 2;
    for (int k = 0; k < 320; k++) schedule_arrival(start + k, 0, (k % 3 == 2) ? 2 : 1, k % 4);
    wait_slots(100);
    start = now_slot + 2;
    watch_input = '{0, 0};
    watch_output = '{1, 2};
    start_tally(start, start + 191);
    wait_slots(198);
    if (watch_failed) fail({"2:1 share: ", watch_message});
    $display("increments 32 and 64: %0d and %0d grants in 192 slots", grant_tally[0][1], grant_tally[0][2]);
    if (grant_tally[0][1] + grant_tally[0][2] != 192) fail("input 0 missed grants while alone");
    if (grant_tally[0][1] < 124 || grant_tally[0][1] > 132) fail("increments 32 and 64 do not share 2:1");
    watch_input.delete();
    watch_output.delete();

    // four inputs on output 7
    for (int k = 0; k < 4; k++) write_increment(inputs[k], 7, increments[k]);
    for (int k = 0; k < 4; k++) set_traffic(inputs[k], inputs[k], 1.0, 32'h80);
    wait_slots(32);
    start = now_slot + 2;
    start_tally(start, start + 255);
    wait_slots(262);
    total = 0;
    for (int k = 0; k < 4; k++) total += grant_tally[inputs[k]][7];
    if (total != 256) fail($sformatf("output 7 granted %0d times in 256 slots", total));
    for (int k = 0; k < 4; k++) begin
      real share = real'(grant_tally[inputs[k]][7]) / real'(total);
      $display("input %0d at increment %0d: %0d grants, share %0.3f, expected %0.2f",
               inputs[k], increments[k], grant_tally[inputs[k]][7], share, expected_share[k]);
      if (share < expected_share[k] - 0.02 || share > expected_share[k] + 0.02)
        fail($sformatf("share of input %0d outside %0.2f +- 0.02", inputs[k], expected_share[k]));
    end
  endtask

  // Two pairs at a 2:1 share on outputs 7 and 14, while input 9 alone on output 9 at
  // increment 1 holds the virtual time to about one a slot. The pairs' tags run on at
  // about 21 and 67 a slot, so closing pulls both pairs down many times in the counted
  // window.
  localparam int SHARE_WARMUP_SLOTS = 100;
  localparam int SHARE_SLOTS = 450;

  task automatic run_shares();
    int inputs[2][2] = '{'{3, 5}, '{12, 20}};
    int outputs[2] = '{7, 14};
    int first;
    int last;

    write_increment(5, 7, 64);
    write_increment(9, 9, 1);
    write_increment(12, 14, 100);
    write_increment(20, 14, 200);
    set_traffic(9, 9, 1.0, 32'h1 << 9);
    for (int k = 0; k < 2; k++)
      for (int m = 0; m < 2; m++) set_traffic(inputs[k][m], inputs[k][m], 1.0, 32'h1 << outputs[k]);

    first = now_slot + 1 + SHARE_WARMUP_SLOTS;
    last = first + SHARE_SLOTS - 1;
    watch_input = '{3, 5, 12, 20};
    watch_output = '{7, 7, 14, 14};
    start_tally(first, last);
    wait_slots(last + 4 - now_slot);
    if (watch_failed) fail({"shares: ", watch_message});
    for (int k = 0; k < 2; k++) begin
      int j = outputs[k];
      int more = grant_tally[inputs[k][0]][j];
      int fewer = grant_tally[inputs[k][1]][j];
      real ratio = fewer == 0 ? 0.0 : real'(more) / real'(fewer);
      $display("FIGURE shares_output%0d_input%0d_grants %0d", j, inputs[k][0], more);
      $display("FIGURE shares_output%0d_input%0d_grants %0d", j, inputs[k][1], fewer);
      $display("FIGURE shares_output%0d_ratio %0.3f", j, ratio);
      if (more + fewer != SHARE_SLOTS) fail($sformatf("output %0d granted %0d times in %0d slots", j, more + fewer, SHARE_SLOTS));
      if (ratio < 1.90 || ratio > 2.10)
        fail($sformatf("inputs %0d and %0d on output %0d share %0d:%0d, outside 1.90 to 2.10", inputs[k][0], inputs[k][1], j, more, fewer));
    end
    watch_input.delete();
    watch_output.delete();
  endtask

  // The review case of tags that drift apart at outputs 7 and 20, judged against
  // unbounded tags. The first arrival comes in a slot whose pointer is 0, so that the
  // counts can be set beside those of the slot model.
  localparam int DRIFT_WARMUP_SLOTS = 600;
  localparam int DRIFT_SLOTS = 2400;

  function automatic bit far_from(int count, int reference, int percent);
    return (count > reference ? count - reference : reference - count) * 100 > percent * reference;
  endfunction

  task automatic run_drift();
    int inputs[4] = '{1, 4, 4, 10};
    int outputs[4] = '{7, 7, 20, 20};
    int first;
    int misses = 0;

    unbounded_model = new(1);
    start_up();
    write_increment(1, 7, MAX_INCREMENT);
    write_increment(4, 20, 128);
    write_increment(10, 20, 128);

    first = (now_slot + 2 + PORTS - 1) / PORTS * PORTS;
    for (int k = 0; k < DRIFT_WARMUP_SLOTS + DRIFT_SLOTS; k++) begin
      schedule_arrival(first + k, 1, 7, random_below(CLASSES));
      schedule_arrival(first + k, 10, 20, random_below(CLASSES));
      schedule_arrival(first + k, 4, (first + k) % 2 ? 20 : 7, random_below(CLASSES));
    end
    start_tally(first + DRIFT_WARMUP_SLOTS, first + DRIFT_WARMUP_SLOTS + DRIFT_SLOTS - 1);
    wait_slots(tally_last + 4 - now_slot);

    // every count printed before any is judged
    for (int v = 0; v < 4; v++) begin
      int i = inputs[v];
      int j = outputs[v];
      $display("FIGURE drift_input%0d_output%0d_grants %0d", i, j, grant_tally[i][j]);
      $display("FIGURE drift_input%0d_output%0d_unbounded %0d", i, j, unbounded_tally[i][j]);
      if (far_from(grant_tally[i][j], unbounded_tally[i][j], 3)) misses++;
    end
    for (int v = 0; v < 4; v++) begin
      int i = inputs[v];
      int j = outputs[v];
      if (far_from(grant_tally[i][j], unbounded_tally[i][j], 3))
        fail($sformatf("VOQ (%0d, %0d) granted %0d times in %0d slots, %0d with unbounded tags, %0d of 4 VOQs more than 3%% away",
                       i, j, grant_tally[i][j], DRIFT_SLOTS, unbounded_tally[i][j], misses));
    end
    unbounded_model = null;
  endtask

  // Two VOQs at 120 and 240 share output 29 while (20, 25) at increment 1 holds the
  // virtual time to one a slot. Their leads run ahead by about 80 a slot, so without
  // gap closing both would be held at the top some 210 slots after their first cells,
  // where they tie and share 1:1. The count starts well after that.
  localparam int CLOSING_WARMUP_SLOTS = 270;
  localparam int CLOSING_SLOTS = 240;

  task automatic run_closing();
    int inputs[2] = '{13, 29};
    int first;
    int more;
    int fewer;
    real ratio;

    write_increment(20, 25, 1);
    write_increment(13, 29, 120);
    write_increment(29, 29, 240);

    first = now_slot + 2;
    for (int k = 0; k < CLOSING_WARMUP_SLOTS + CLOSING_SLOTS; k++) begin
      schedule_arrival(first + k, 20, 25, k % CLASSES);
      foreach (inputs[v]) schedule_arrival(first + k, inputs[v], 29, (k + v) % CLASSES);
    end
    watch_input = '{20, 13, 29};
    watch_output = '{25, 29, 29};
    start_tally(first + CLOSING_WARMUP_SLOTS, first + CLOSING_WARMUP_SLOTS + CLOSING_SLOTS - 1);
    wait_slots(tally_last + 4 - now_slot);
    if (watch_failed) fail({"closing: ", watch_message});

    more = grant_tally[13][29];
    fewer = grant_tally[29][29];
    ratio = fewer == 0 ? 0.0 : real'(more) / real'(fewer);
    $display("FIGURE closing_input13_output29_grants %0d", more);
    $display("FIGURE closing_input29_output29_grants %0d", fewer);
    if (more + fewer != CLOSING_SLOTS) fail($sformatf("output 29 granted %0d times in %0d slots", more + fewer, CLOSING_SLOTS));
    if (ratio < 1.90 || ratio > 2.10)
      fail($sformatf("increments 120 and 240 on output 29 share %0d:%0d, outside 1.90 to 2.10", more, fewer));
    watch_input.delete();
    watch_output.delete();
  endtask

  // Leads at the ends of their range. VOQ (31, 3) at increment 1 holds the virtual time
  // to one a slot throughout. A climber at 255 alone on output 22 runs ahead of it and
  // is pulled down whenever it opens a gap, until a contender at 32 meets it. Then 31
  // climbers stop about two bins apart, so that no two empty bins lie in a row below
  // the next one up, and VOQ (1, 2) climbs through them to the top, where it is held.
  // At the end it is the only VOQ with a backlog, and its step takes every other lead
  // back to 0.
  localparam int LADDER_CLIMBERS = 31;
  localparam int LADDER_DELAY = 180;

  function automatic int ladder_output(int k);
    return (k + 4) % PORTS;
  endfunction

  task automatic run_wrap();
    int start;
    int ladder;
    int flush;
    int tail;
    int met = 0;

    write_increment(31, 3, 1);
    write_increment(16, 22, MAX_INCREMENT);

    // climber, contender and light traffic from inputs 0 to 7 to outputs 12 to 15
    start = now_slot + 2;
    ladder = start + LADDER_DELAY;
    flush = ladder + 156;
    tail = flush + 4;
    for (int k = 0; k < flush - start; k++) schedule_arrival(start + k, 31, 3, k % CLASSES);
    for (int k = 0; k < 140; k++)
      for (int i = 0; i < 8; i++)
        if (random_chance(0.4)) schedule_arrival(start + k, i, 12 + random_below(4), random_below(CLASSES));
    for (int k = 0; k < 70; k++)
      if (k < 40 || k % 2 == 0) schedule_arrival(start + k, 16, 22, k % CLASSES);
    for (int k = 40; k < 140; k++) schedule_arrival(start + k, 17, 22, k % CLASSES);

    // the ladder, its last VOQ at the top against (1, 2), and the step that clears it
    for (int k = 0; k < LADDER_CLIMBERS; k++) begin
      int cells = k == LADDER_CLIMBERS - 1 ? 63 : 3 + 2 * k;
      for (int n = 0; n < cells; n++) schedule_arrival(ladder + n, k, ladder_output(k), n % CLASSES);
    end
    for (int n = ladder + 64; n < flush + 2; n++) schedule_arrival(n, 1, 2, n % CLASSES);
    for (int n = ladder + 140; n < ladder + 148; n++) schedule_arrival(n, 30, 2, n % CLASSES);

    // Ladder VOQs of inputs 0 to 7 against fresh VOQs of inputs 8 to 15 on outputs 4 to
    // 11. Their leads are 0 again only if the step cleared them.
    for (int n = tail; n < tail + 4; n++)
      for (int k = 0; k < 8; k++) begin
        schedule_arrival(n, k, ladder_output(k), 0);
        schedule_arrival(n, k + 8, ladder_output(k), 1);
      end

    // ladder increments, written while the climber runs
    start_tally(start + 40, start + 139);
    for (int k = 0; k < LADDER_CLIMBERS; k++) write_increment(k, ladder_output(k), MAX_INCREMENT);
    write_increment(1, 2, MAX_INCREMENT);
    if (now_slot >= ladder - 2) fail("ladder increments written too late");

    wait_slots(start + 144 - now_slot);
    $display("climber at 255 met by a contender at 32: %0d and %0d grants in 100 slots",
             grant_tally[16][22], grant_tally[17][22]);
    if (grant_tally[16][22] == 0) fail("climber never served once its contender came");

    // the ladder needs every VOQ but (31, 3) empty
    while (model.slot < ladder) @(negedge clk);
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++)
        if (model.backlogged(i, j) && !(i == 31 && j == 3)) fail($sformatf("VOQ (%0d, %0d) still backlogged before the ladder", i, j));

    start_tally(ladder + 140, ladder + 155);
    wait_slots(ladder + 160 - now_slot);
    $display("at the top: (1, 2) %0d and (30, 2) %0d grants in 16 slots, highest lead %0d",
             grant_tally[1][2], grant_tally[30][2], model.highest_lead);
    if (model.top_holds == 0) fail("no lead held at the top");
    if (grant_tally[1][2] == 0 || grant_tally[30][2] == 0) fail("VOQs (1, 2) and (30, 2) did not meet at the top");

    start_tally(tail, tail + 1);
    wait_slots(tail + 8 - now_slot);
    for (int k = 0; k < 8; k++) met += grant_tally[k][ladder_output(k)];
    $display("after the step: ladder VOQs %0d of 16 grants against fresh ones", met);
    if (met == 0) fail("ladder VOQs not back at lead 0");

    $display("model: %0d leads held at 0, %0d at the top, %0d gaps closed, drops up to %0d",
             model.bottom_holds, model.top_holds, model.closings, model.largest_drop);
    if (model.bottom_holds == 0) fail("no backlogged lead held at 0");
    if (model.closings == 0) fail("no gap closed");
  endtask

  // Closing in every bin. (31, 3) at increment 1 holds the virtual time to one a slot
  // while 31 climbers at 255 stop about two bins apart, as in wrap. Each climber is then
  // served once more, the top one first. It leaves its bin, which with the empty bin
  // below forms a gap that the commit closes, so the gaps move down through bins 62 to 1.
  // Every closing moves the top climber, VOQ (30, 2), and a fresh VOQ at 255 then meets
  // it on its output. The fresh one wins until its lead passes the climber's.
  localparam int GAP_PROBE_SLOTS = 48;

  task automatic run_gaps();
    int ladder;
    int first_lift;
    int probe;

    write_increment(31, 3, 1);
    write_increment(16, 2, MAX_INCREMENT);
    for (int k = 0; k < LADDER_CLIMBERS; k++) write_increment(k, ladder_output(k), MAX_INCREMENT);

    ladder = now_slot + 2;
    first_lift = ladder + 2 * LADDER_CLIMBERS + 6;
    probe = first_lift + 3 * LADDER_CLIMBERS + 3;
    for (int n = ladder; n < probe + GAP_PROBE_SLOTS; n++) schedule_arrival(n, 31, 3, n % CLASSES);
    for (int k = 0; k < LADDER_CLIMBERS; k++) begin
      for (int n = 0; n < 3 + 2 * k; n++) schedule_arrival(ladder + n, k, ladder_output(k), n % CLASSES);
      schedule_arrival(first_lift + 3 * (LADDER_CLIMBERS - 1 - k), k, ladder_output(k), k % CLASSES);
    end
    for (int n = probe; n < probe + GAP_PROBE_SLOTS; n++) begin
      schedule_arrival(n, 16, 2, n % CLASSES);
      schedule_arrival(n, 30, 2, n % CLASSES);
    end

    foreach (gap_spanned[b]) gap_spanned[b] = 0;
    tracking_gaps = 1;
    start_tally(probe, probe + GAP_PROBE_SLOTS - 1);
    wait_slots(probe + GAP_PROBE_SLOTS + 4 - now_slot);
    tracking_gaps = 0;

    $display("gaps: fresh VOQ (16, 2) %0d and top climber (30, 2) %0d grants in %0d slots, %0d gaps closed",
             grant_tally[16][2], grant_tally[30][2], GAP_PROBE_SLOTS, model.closings);
    for (int b = 1; b < sch_model_pkg::BINS - 1; b++)
      if (!gap_spanned[b]) fail($sformatf("gaps: no closed gap spanned bin %0d", b));
    if (grant_tally[30][2] == 0) fail("gaps: the fresh VOQ never passed the top climber");
  endtask

  task automatic poll_queue_until_ready();
    bus_result_t result;
    int errors = 0;
    bit okay = 0;
    while (!okay) begin
      bus_transfer(queue_address(3, 4, 1, QUANTUM), 0, 0, result);
      if (result.error) begin
        errors++;
        // An access taken in the cycle before slot 0 is still refused, and its
        // ERROR response ends after the slots have started.
        if (running && result.address_cycle >= slot0_cycle)
          fail("queue access refused after slot 0 started");
      end else begin
        okay = 1;
        if (result.done_cycle < fabric_high_cycle + SWEEP_CYCLES) fail("queue access accepted during the sweep");
        if (result.data[31:16] !== 16'h0) fail("queue read data has upper bits set");
        record_op(OP_READ, queue_index(3, 4, 1, QUANTUM), int'(result.data[15:0]), result.done_cycle);
      end
    end
    $display("[%0t] %0d queue accesses refused after the release, then OKAY", $time, errors);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] status;
    bus_result_t result;
    int issue_slot;
    int start;
    junk_arrivals = 1;
    start_up();
    set_traffic(0, PORTS - 1, 0.6, '1);
    wait_slots(16);
    clear_status(32'h2);
    read_status(status);
    queue_write(3, 4, 1, QUANTUM, 5);
    write_increment(3, 4, 100);
    queue_read(3, 4, 1, QUANTUM);
    queue_read(3, 4, 0, INCREMENT);
    wait_slots(10);

    // reset in mid-traffic
    assert_fabric_reset();
    wait_cycles(5);
    queue_read(3, 4, 1, QUANTUM, 1);
    read_status(status);
    read_id();
    set_traffic(0, PORTS - 1, 1.0, '1);
    release_fabric_reset();
    poll_queue_until_ready();
    wait_running();
    read_status(status);
    set_traffic(0, PORTS - 1, 0.6, '1);
    queue_read(3, 4, 1, QUANTUM);
    queue_read(3, 4, 0, INCREMENT);
    queue_read(3, 4, 1, COUNT);
    wait_slots(16);

    // reset while a queue write waits for its slot
    wait_phase(10);
    fork
      queue_access(3, 4, 2, QUANTUM, 1, 7, 1, result);
      begin
        wait_cycles(2);
        assert_fabric_reset();
      end
    join
    wait_cycles(6);
    release_fabric_reset();
    wait_running();
    queue_read(3, 4, 2, QUANTUM);
    wait_slots(10);

    // Reset while a queue write waits behind an increment write from before a bus reset.
    // The increment write lands in its tile at a slot the bench cannot see, so the model
    // stays at its issue slot until the fabric reset restarts the comparisons.
    interrupted_access(3, 9, 0, INCREMENT, 1, 50, 3, issue_slot);
    wait_cycles(5);
    release_bus_reset();
    fork
      queue_access(3, 9, 1, QUANTUM, 1, 6, 1, result);
      begin
        wait_cycles(8);
        assert_fabric_reset();
      end
    join
    abandoned_busy = 0;
    wait_cycles(6);
    release_fabric_reset();
    wait_running();
    queue_read(3, 9, 1, QUANTUM);
    queue_read(3, 9, 0, INCREMENT);
    wait_slots(10);

    // short pulse just before the grants of a slot come out
    wait_phase(1);
    assert_fabric_reset();
    release_fabric_reset();
    wait_running();
    read_status(status);
    wait_slots(16);

    // A pulse sampled low at one edge alone, while every tile sleeps, must reset every
    // tile. Class 1 of VOQ (5, 7) is served first, so that its class pointer moves on.
    junk_arrivals = 0;
    set_traffic(0, PORTS - 1, 0.0, '0);
    schedule_arrival(now_slot + 2, 5, 7, 1);
    clear_status(32'h2);
    wait_all_quiet();
    expect_awake(8'h00, "before the one-cycle reset");
    one_cycle_fabric_reset();
    wait_cycles(20);
    read_status(status);
    wait_running();
    read_status(status);
    if (status[1] !== 1'b1) fail("STATUS.defaults not set by the sweep after a one-cycle reset");

    // Classes 3 and 0 of VOQ (5, 7) arrive in two slots in which output 7 goes to the
    // input of rank 0, and both wait for the first service, which must take class 0.
    start = now_slot + 2;
    while ((start + 7) % PORTS == 5 || (start + 8) % PORTS == 5) start++;
    schedule_arrival(start, 5, 7, 3);
    schedule_arrival(start, (start + 7) % PORTS, 7, 0);
    schedule_arrival(start + 1, 5, 7, 0);
    schedule_arrival(start + 1, (start + 8) % PORTS, 7, 0);
    start_tally(start + 2, start + 2);
    wait_slots(start + 6 - now_slot);
    if (grant_tally[5][7] != 1) fail("VOQ (5, 7) not served right after the one-cycle reset");
    junk_arrivals = 1;

    // test mode in mid-traffic with one capture cycle, then everything again
    scan_test();
    poll_queue_until_ready();
    wait_running();
    set_traffic(0, PORTS - 1, 0.6, '1);

    // STATUS.overflow has no reset value, so it is cleared before it is judged
    clear_status(32'hff00);
    read_status(status);
    read_id();

    // register reads and writes in every tile
    for (int t = 0; t < TILES; t++) begin
      int i = 4 * t + t % 4;
      int j = (5 * t + 3) % PORTS;
      queue_read(i, j, t % CLASSES, QUANTUM);
      queue_read(i, j, 0, INCREMENT);
      queue_read(i, j, t % CLASSES, COUNT);
      queue_read(i, j, t % CLASSES, CREDIT);
      queue_write(i, j, t % CLASSES, QUANTUM, 2 + t);
      write_increment(i, j, 20 + 30 * t);
    end
    wait_slots(10);
    for (int t = 0; t < TILES; t++) begin
      int i = 4 * t + t % 4;
      int j = (5 * t + 3) % PORTS;
      queue_read(i, j, t % CLASSES, QUANTUM);
      queue_read(i, j, 3, INCREMENT);
      queue_read(i, j, t % CLASSES, CREDIT);
    end
    clear_status(32'h2);
    read_status(status);
    wait_slots(16);
  endtask

  // One queue access with rst_n low at exactly one rising edge, the one that ends the
  // access's first data cycle. The access is refused, and after the sweep its word
  // holds the default.
  task automatic reset_in_first_data_cycle(int i, int j, int c, int field, bit write, int value, int phase);
    bus_result_t result;
    int expected = field == INCREMENT ? DEFAULT_INCREMENT : DEFAULT_QUANTUM;
    wait_phase((phase + SLOT_CYCLES - 1) % SLOT_CYCLES);
    $display("[%0t] rst_n in the first data cycle of a %s of field %0d of (%0d, %0d, %0d) in phase %0d",
             $time, write ? "write" : "read", field, i, j, c, phase);
    fork
      queue_access(i, j, c, field, write, value, 1, result, 0);
      begin
        @(negedge clk);
        one_cycle_fabric_reset();
      end
    join
    wait_running();
    queue_access(i, j, c, field, 0, 0, 0, result);
    if (result.data[15:0] != expected)
      fail($sformatf("field %0d of (%0d, %0d, %0d) reads %0d after a reset in the first data cycle of its %s in phase %0d",
                     field, i, j, c, result.data[15:0], write ? "write" : "read", phase));
  endtask

  // a read in phase 0, then quantum and increment writes in every phase, over all tiles
  task automatic run_config_reset();
    set_traffic(0, PORTS - 1, 0.0, '0);
    reset_in_first_data_cycle(22, 3, 2, QUANTUM, 0, 0, 0);
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      int t = phase % TILES;
      reset_in_first_data_cycle(4 * t + phase % 4, (3 * phase + 1) % PORTS, phase % CLASSES, QUANTUM, 1, 2 + phase % 14, phase);
      reset_in_first_data_cycle(4 * ((t + 3) % TILES) + (phase + 1) % 4, (5 * phase + 2) % PORTS, 0, INCREMENT, 1, 40 + 9 * phase, phase);
    end
  endtask

  // Starts a queue access and asserts the bus reset once it has waited the given
  // number of cycles. The access then has no response.
  task automatic interrupted_access(int i, int j, int c, int field, bit write, int value, int waits, output int issue_slot);
    bus_address(queue_address(i, j, c, field), write, 3'd2, NONSEQ);
    issue_slot = bus_issue_slot;
    abandoned_busy = 1;
    abandoned_slot = issue_slot;
    @(negedge clk);
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hwdata = value;
    if (waits > 0) wait_cycles(waits - 1);
    assert_bus_reset();
    bus_busy = 0;
  endtask

  task automatic run_bus_reset();
    int issue_slot;
    bus_result_t result;
    logic [31:0] status;
    start_up();
    set_traffic(16, PORTS - 1, 0.5, '1);
    clear_status(32'h2);
    wait_slots(4);

    // quantum write outstanding
    interrupted_access(2, 3, 1, QUANTUM, 1, 9, 3, issue_slot);
    record_op(OP_QUANTUM, queue_index(2, 3, 1, QUANTUM), 9, 0, issue_slot);
    abandoned_busy = 0;
    wait_cycles(6);
    release_bus_reset();
    queue_access(2, 3, 1, QUANTUM, 0, 0, 0, result);
    if (result.data[15:0] != 9) fail($sformatf("quantum read after the bus reset returns %0d, expected 9", result.data[15:0]));
    wait_slots(3);

    // increment write outstanding, then served on all four classes against a contender
    interrupted_access(2, 6, 0, INCREMENT, 1, 200, 20, issue_slot);
    record_op(OP_INCREMENT, queue_index(2, 6, 0, INCREMENT), 200, 0, issue_slot + 3);
    abandoned_busy = 0;
    wait_cycles(4);
    release_bus_reset();
    queue_access(2, 6, 3, INCREMENT, 0, 0, 0, result);
    if (result.data[15:0] != 200) fail($sformatf("increment read after the bus reset returns %0d, expected 200", result.data[15:0]));
    set_traffic(2, 3, 1.0, 32'h40);
    wait_slots(60);
    set_traffic(2, 3, 0.0, '0);

    // the bus reset at several points of a quantum write
    for (int k = 0; k < 6; k++) begin
      int waits_list[6] = '{0, 1, 2, 5, 9, 14};
      int waits = waits_list[k];
      int value = k + 2;
      wait_phase(random_below(SLOT_CYCLES));
      if (waits == 0) begin
        // reset in the address phase itself: the write may or may not reach a tile
        bus_address(queue_address(2, 10 + k, 0, QUANTUM), 1, 3'd2, NONSEQ);
        issue_slot = bus_issue_slot;
        abandoned_busy = 1;
        abandoned_slot = issue_slot;
        hresetn = 1'b0;
        @(negedge clk);
        hsel = 1'b0;
        htrans = IDLE;
        hwdata = value;
        bus_busy = 0;
      end else begin
        interrupted_access(2, 10 + k, 0, QUANTUM, 1, value, waits, issue_slot);
      end
      wait_cycles(5);
      release_bus_reset();
      queue_access(2, 10 + k, 0, QUANTUM, 0, 0, 0, result, 0);
      if (result.data[15:0] == value) begin
        record_op(OP_QUANTUM, queue_index(2, 10 + k, 0, QUANTUM), value, 0, issue_slot);
      end else if (waits >= 2 || result.data[15:0] != DEFAULT_QUANTUM) begin
        fail($sformatf("quantum after a bus reset %0d cycles into its write reads %0d", waits, result.data[15:0]));
      end
      abandoned_busy = 0;
      record_op(OP_READ, queue_index(2, 10 + k, 0, QUANTUM), int'(result.data[15:0]), result.done_cycle);
      $display("bus reset %0d cycles into a quantum write: the write %s", waits, result.data[15:0] == value ? "landed" : "was not taken");
    end

    // a transfer offered during the bus reset is not taken
    assert_bus_reset();
    wait_cycles(4);
    bus_transfer(queue_address(2, 20, 0, QUANTUM), 1, 11, result);
    if (result.error) fail("ERROR during the bus reset");
    release_bus_reset();
    queue_read(2, 20, 0, QUANTUM);

    // read outstanding
    queue_write(2, 21, 0, QUANTUM, 12);
    interrupted_access(2, 21, 0, QUANTUM, 0, 0, 4, issue_slot);
    abandoned_busy = 0;
    wait_cycles(3);
    release_bus_reset();
    queue_read(2, 21, 0, QUANTUM);

    // other queues untouched
    for (int i = 0; i < 4; i++) begin
      queue_read(i, 3, 1, QUANTUM);
      queue_read(i, 6, 0, INCREMENT);
      queue_read(i, 20 + i, 2, QUANTUM);
    end
    read_status(status);
    read_id();
    wait_slots(4);

    // ID and STATUS, each in the first cycle after a release
    assert_bus_reset();
    wait_cycles(5);
    release_bus_reset();
    read_id();
    assert_bus_reset();
    wait_cycles(5);
    release_bus_reset();
    expect_register(STATUS_ADDRESS, 0, 0, 0, 3'd2, result);
    if (result.data[31:24] !== 8'h0 || result.data[0] !== 1'b1 || result.data[3:2] !== 2'b00)
      fail($sformatf("STATUS reads %h in the first cycle after a bus reset", result.data));
    wait_slots(4);
  endtask

  // Returns at the start of the first cycle that begins with hresetn high, in which the
  // slave's synchronizer still holds it in reset.
  task automatic release_bus_reset_early();
    reset_edge_delay();
    hresetn = 1'b1;
    @(posedge clk);
  endtask

  task automatic first_cycle_quantum(int i, int j, int c, int value, string after);
    bus_result_t result;
    queue_access(i, j, c, QUANTUM, 1, value, 0, result);
    if (result.address_cycle != bus_high_cycle + 1) fail("bench missed the first cycle after the bus reset");
    queue_access(i, j, c, QUANTUM, 0, 0, 0, result);
    if (result.data[15:0] != value)
      fail($sformatf("quantum written in the first cycle after %s reads %0d, expected %0d", after, result.data[15:0], value));
  endtask

  // Transfers with their address phase in the first cycle after a bus reset, and queue
  // writes around the end of the sweep after a fabric reset
  task automatic run_bus_first();
    bus_result_t result;
    assert_bus_reset();
    wait_cycles(6);
    release_bus_reset_early();
    first_cycle_quantum(11, 7, 2, 5, "a bus reset of 6 cycles");
    one_cycle_bus_reset();
    @(posedge clk);
    first_cycle_quantum(26, 19, 1, 9, "a bus reset at one edge");

    assert_bus_reset();
    wait_cycles(6);
    release_bus_reset_early();
    expect_register(32'h0, 0, 0, 0, 3'd2, result);
    if (result.address_cycle != bus_high_cycle + 1) fail("bench missed the first cycle after the bus reset");
    if (result.data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a bus reset, expected %h", result.data, ID_VALUE));

    first_write_after_sweep();
  endtask

  // Queue writes whose address phase comes one cycle later after each fabric reset,
  // from a cycle in which the sweep still runs until one is taken. The write before it
  // was refused, so the one taken is in the first cycle after the sweep.
  task automatic first_write_after_sweep();
    bus_result_t result;
    int refused = 0;
    bit taken = 0;
    while (!taken) begin
      int value = 2 + refused % 14;
      longint address_cycle;
      assert_fabric_reset();
      wait_cycles(6);
      release_fabric_reset();
      @(posedge clk);
      @(negedge clk);
      address_cycle = fabric_high_cycle + SWEEP_CYCLES + refused;
      while (cycle < address_cycle - 1) @(negedge clk);
      bus_transfer(queue_address(13, 2, 1, QUANTUM), 1, value, result);
      if (result.address_cycle != address_cycle) fail("bench missed its address cycle after the fabric reset");
      taken = !result.error;
      if (taken) begin
        if (refused == 0) fail($sformatf("queue write taken %0d cycles after the fabric reset's release, inside the sweep", SWEEP_CYCLES));
        if (result.wait_states > 26) fail($sformatf("queue write took %0d wait states", result.wait_states));
        record_op(OP_QUANTUM, queue_index(13, 2, 1, QUANTUM), value, result.done_cycle);
      end
      wait_running();
      queue_access(13, 2, 1, QUANTUM, 0, 0, 0, result);
      if (result.data[15:0] != (taken ? value : DEFAULT_QUANTUM))
        fail($sformatf("quantum reads %0d after a write %0d cycles after the fabric reset's release that was %s",
                       result.data[15:0], SWEEP_CYCLES + refused, taken ? "taken" : "refused"));
      if (!taken) refused++;
      if (refused > 40) fail("no queue write taken within 40 cycles of the sweep's length");
    end
    $display("[%0t] queue writes refused up to %0d cycles after the fabric reset's release, taken at %0d",
             $time, SWEEP_CYCLES + refused - 1, SWEEP_CYCLES + refused);
  endtask

  task automatic expect_status(logic [31:0] expected, string when);
    logic [31:0] status;
    $display("[%0t] STATUS %s", $time, when);
    read_status(status);
    if (status !== expected) fail($sformatf("STATUS reads %h %s, expected %h", status, when, expected));
  endtask

  // STATUS.defaults is set by every sweep and cleared only by its W1C, so a bus reset
  // keeps it and a sweep that ends during one still sets it.
  task automatic run_defaults();
    set_traffic(0, PORTS - 1, 0.0, '0);
    clear_status(32'h2);
    restart_scheduler();
    wait_slots(3);
    expect_status(32'h3, "after a fabric reset alone");

    one_cycle_bus_reset();
    repeat (3) @(posedge clk);
    expect_status(32'h3, "after a bus reset at one edge");
    assert_bus_reset();
    wait_cycles(40);
    release_bus_reset();
    expect_status(32'h3, "after a bus reset of 40 cycles");
    clear_status(32'h2);
    expect_status(32'h1, "after its W1C");

    assert_bus_reset();
    wait_cycles(4);
    assert_fabric_reset();
    wait_cycles(8);
    release_fabric_reset();
    wait_running();
    wait_slots(3);
    release_bus_reset();
    expect_status(32'h3, "after a sweep that ended in a bus reset");
  endtask

  task automatic run_bist();
    logic [31:0] status;
    wait_cycles(6);
    release_bus_reset();
    wait_cycles(4);
    read_status(status);
    queue_read(0, 0, 0, QUANTUM, 1);

    // March C- while the scheduler is in reset, with a second start that is ignored, and
    // the release before the run ends: the sweep waits for it
    pulse_bist_start();
    wait_cycles(1000);
    pulse_bist_start();
    wait_cycles(300);
    release_fabric_reset();
    while (bist_state != BIST_FINISHED) @(negedge clk);
    read_status(status);
    if (status[3:2] != 2'b01) fail($sformatf("STATUS after BIST reads %h", status));
    if (bist_runs != 1) fail("second bist_start started a run");
    wait_running();
    if (slot0_cycle < bist_done_cycle + SWEEP_CYCLES) fail("sweep did not wait for BIST");

    // traffic; bist_start while slots run does nothing
    for (int i = 0; i < PORTS; i += 9) begin
      queue_read(i, 31 - i, i % 4, QUANTUM);
      queue_read(i, 31 - i, 0, INCREMENT);
      queue_read(i, 31 - i, i % 4, COUNT);
    end
    set_traffic(0, PORTS - 1, 0.5, '1);
    wait_slots(20);
    pulse_bist_start();
    wait_slots(4);
    if (bist_runs != 1) fail("bist_start started a run while slots ran");

    // Held high through a scheduler reset, bist_start has no edge, so the sweep must
    // follow the release at once.
    @(negedge clk);
    bist_start = 1'b1;
    wait_slots(2);
    assert_fabric_reset();
    wait_cycles(30);
    release_fabric_reset();
    wait_running();
    if (bist_runs != 1) fail("bist_start held through a scheduler reset started a run");
    bist_start = 1'b0;
    wait_slots(4);

    for (int i = 1; i < PORTS; i += 10) begin
      queue_read(i, i, 1, QUANTUM);
      queue_read(i, i, 0, INCREMENT);
      queue_read(i, i, 1, COUNT);
      queue_read(i, i, 1, CREDIT);
    end
    wait_slots(8);

    // a bus reset stops a run and frees the SRAMs for the sweep
    assert_fabric_reset();
    wait_cycles(8);
    pulse_bist_start();
    wait_cycles(600);
    release_fabric_reset();
    wait_cycles(200);
    assert_bus_reset();
    wait_cycles(6);
    release_bus_reset();
    wait_running();
    if (bist_runs != 2) fail("second BIST run not started");
    queue_read(5, 6, 3, QUANTUM);
    queue_read(5, 6, 0, INCREMENT);
    read_status(status);
    wait_slots(20);

    // Planted faults, one run each. Every tile's SRAM pair gets one, because each pair
    // has its own compare and fail bit. Three bits are stuck at 1, because an engine
    // whose data bit stays 0 passes a fault-free array and a bit stuck at 0 alike.
    assert_fabric_reset();
    wait_cycles(8);
    plant_stuck_bit("u_sram_0_0", 0, 0, 1);
    faulty_bist_run();
    plant_fault("u_sram_1_1", fakeram7_fault_pkg::ADDRESS_ALIAS, 64, 0, 65, "address 64 decoding to word 65");
    faulty_bist_run();
    plant_stuck_bit("u_sram_2_0", 131, 17, 0);
    faulty_bist_run();
    plant_fault("u_sram_3_1", fakeram7_fault_pkg::SHARED_WRITE, 9, 0, 200, "writes to word 9 landing on word 200 too");
    faulty_bist_run();
    plant_stuck_bit("u_sram_4_0", 77, 8, 1);
    faulty_bist_run();
    plant_fault("u_sram_5_1", fakeram7_fault_pkg::SHARED_WRITE, 250, 0, 3, "writes to word 250 landing on word 3 too");
    faulty_bist_run();
    plant_fault("u_sram_6_0", fakeram7_fault_pkg::ADDRESS_ALIAS, 128, 0, 127, "address 128 decoding to word 127");
    faulty_bist_run();
    plant_stuck_bit("u_sram_7_1", 255, 31, 1);
    faulty_bist_run(1);

    // the good array again, started by the first edge after a start held through a run
    complete_bist_run();
    read_status(status);
    if (status[3:2] != 2'b01) fail($sformatf("STATUS after BIST with the faults removed reads %h", status));
    release_fabric_reset();
    wait_running();
    queue_read(0, 1, 2, QUANTUM);
    queue_read(29, 30, 0, INCREMENT);
    wait_slots(8);
  endtask

  task automatic faulty_bist_run(bit hold = 0);
    logic [31:0] status;
    complete_bist_run(hold);
    read_status(status);
    if (status[3:2] != 2'b11) fail($sformatf("STATUS after BIST with %s reads %h", planted_fault, status));
    remove_fault();
  endtask

  task automatic run_config();
    logic [31:0] status;
    bus_result_t result;
    start_up();
    read_id();

    // ID and STATUS
    expect_register(32'h0, 1, 32'h1234, 1, 3'd2, result);
    read_id();
    read_status(status);
    clear_status(32'h1);
    read_status(status);
    clear_status(32'h2);
    read_status(status);

    // unmapped addresses and sizes
    expect_register(32'h8, 0, 0, 1, 3'd2, result);
    expect_register(32'h8, 1, 5, 1, 3'd2, result);
    expect_register(32'hfffc, 0, 0, 1, 3'd2, result);
    expect_register(32'h2_0000, 0, 0, 1, 3'd2, result);
    expect_register(32'h8001_0000, 1, 3, 1, 3'd2, result);
    expect_register(32'h4_0000 | queue_address(1, 1, 0, QUANTUM), 1, 3, 1, 3'd2, result);
    expect_register(queue_address(1, 1, 0, QUANTUM), 1, 3, 1, 3'd0, result);
    expect_register(queue_address(1, 1, 0, QUANTUM), 1, 3, 1, 3'd1, result);
    expect_register(queue_address(1, 1, 0, QUANTUM), 0, 0, 1, 3'd3, result);
    expect_register(32'h0, 0, 0, 1, 3'd0, result);
    queue_read(1, 1, 0, QUANTUM);

    // value ranges
    queue_write(4, 9, 0, QUANTUM, 0, 1);
    queue_write(4, 9, 0, QUANTUM, 16, 1);
    queue_write(4, 9, 0, QUANTUM, 16'hffff, 1);
    queue_write(4, 9, 0, INCREMENT, 0, 1);
    queue_write(4, 9, 0, INCREMENT, MAX_INCREMENT + 1, 1);
    queue_write(4, 9, 0, INCREMENT, 2 * MAX_INCREMENT + 1, 1);
    queue_write(4, 9, 0, INCREMENT, 16'hffff, 1);
    queue_write(4, 9, 0, COUNT, 1, 1);
    queue_write(4, 9, 0, CREDIT, 1, 1);
    queue_read(4, 9, 0, QUANTUM);
    queue_read(4, 9, 0, INCREMENT);

    // quanta and increments; the increment is written through another class address
    queue_write(4, 9, 0, QUANTUM, 3);
    queue_write(4, 9, 1, QUANTUM, 1);
    queue_write(4, 9, 2, QUANTUM, 2);
    queue_write(4, 9, 3, QUANTUM, 15);
    queue_write(4, 9, 2, INCREMENT, 100);
    queue_write(5, 10, 0, INCREMENT, MAX_INCREMENT);
    queue_read(5, 10, 3, INCREMENT);
    queue_write(6, 9, 0, INCREMENT, 1);
    for (int c = 0; c < CLASSES; c++) begin
      queue_read(4, 9, c, QUANTUM);
      queue_read(4, 9, c, INCREMENT);
    end

    // idle, busy and unselected transfers change nothing
    bus_transfer(queue_address(4, 9, 1, QUANTUM), 1, 9, result, 3'd2, IDLE);
    if (result.error || result.wait_states != 0) fail("IDLE transfer not answered OKAY at once");
    bus_transfer(queue_address(4, 9, 1, QUANTUM), 1, 9, result, 3'd2, BUSY);
    if (result.error || result.wait_states != 0) fail("BUSY transfer not answered OKAY at once");
    @(negedge clk);
    hsel = 1'b0;
    htrans = NONSEQ;
    haddr = queue_address(4, 9, 1, QUANTUM);
    hwrite = 1'b1;
    @(negedge clk);
    htrans = IDLE;
    hwdata = 9;
    wait_cycles(40);
    queue_read(4, 9, 1, QUANTUM);

    // SEQ beats are taken like NONSEQ
    bus_transfer(queue_address(4, 9, 2, COUNT), 0, 0, result, 3'd2, SEQ);
    if (result.error) fail("SEQ read refused");
    record_op(OP_READ, queue_index(4, 9, 2, COUNT), int'(result.data[15:0]), result.done_cycle);

    // weighted round robin with uneven quanta on a backlogged VOQ
    set_traffic(4, 5, 1.0, 32'h200);
    for (int k = 0; k < 40; k++) begin
      wait_slots(2);
      queue_read(4, 9, k % 4, k % 2 ? COUNT : CREDIT);
      if (k == 20) queue_write(4, 9, 1, QUANTUM, 4);
      if (k == 30) queue_write(4, 9, 0, INCREMENT, 7);
    end
    set_traffic(6, 6, 1.0, 32'h200);
    wait_slots(40);
    set_traffic(4, 6, 0.0, '0);
    wait_slots(60);
    for (int c = 0; c < CLASSES; c++) begin
      queue_read(4, 9, c, COUNT);
      queue_read(4, 9, c, CREDIT);
    end
  endtask

  // One class queue served and fed in the same slots, then filled to its limit.
  // Meanwhile the leads of tile 2 decay and its clock stops before its burst.
  task automatic run_same_word();
    logic [31:0] status;
    int start;
    start_up();

    // two cells in tile 0 and nothing else: both must be served
    start = now_slot + 2;
    schedule_arrival(start, 2, 5, 1);
    schedule_arrival(start, 3, 5, 3);
    start_tally(start, start + 7);
    wait_slots(12);
    if (grant_tally[2][5] != 1 || grant_tally[3][5] != 1)
      fail($sformatf("two single cells of tile 0: %0d and %0d grants", grant_tally[2][5], grant_tally[3][5]));

    // one class queue served in consecutive slots, with an arrival to it in each
    start = now_slot + 2;
    for (int k = 0; k < 120; k++) schedule_arrival(start + k, 6, 11, 2);
    wait_slots(4);
    for (int k = 0; k < 24; k++) begin
      queue_read(6, 11, 2, k % 2 ? COUNT : CREDIT);
      if (k == 6) queue_write(6, 11, 2, QUANTUM, 3);
      if (k == 12) write_increment(6, 11, 200);
      if (k == 18) queue_write(6, 11, 2, QUANTUM, 1);
    end
    wait_slots(4);
    queue_read(6, 11, 2, COUNT);

    // tile 2 builds large leads and then goes idle
    for (int i = 8; i < 12; i++) write_increment(i, i + 4, MAX_INCREMENT);
    set_traffic(8, 11, 1.0, 32'hf000);
    wait_slots(6);
    set_traffic(8, 11, 0.0, '0);

    // fill the queue to the top behind a contender at increment 1
    write_increment(6, 11, MAX_INCREMENT);
    write_increment(7, 11, 1);
    set_traffic(7, 7, 1.0, 32'h800, 4'h1);
    set_traffic(6, 6, 1.0, 32'h800, 4'h4);
    while (!model.overflow_seen[1]) wait_slots(1);
    set_traffic(6, 6, 0.0, '0);
    wait_slots(2);
    queue_read(6, 11, 2, COUNT);
    read_status(status);
    if (status[9] !== 1'b1) fail("STATUS.overflow of tile 1 not set");
    clear_status(32'h200);
    read_status(status);
    if (status[15:8] !== 8'h0) fail("STATUS.overflow not cleared");

    // burst from the sleeping tile against backlogged input 6
    for (int k = model.slot - 16; k < model.slot; k++)
      if (!quiet_after.exists(k) || !quiet_after[k][2]) fail("tile 2 not asleep before the burst");
    if (!model.backlogged(6, 11)) fail("input 6 not backlogged before the burst");
    set_traffic(8, 11, 1.0, 32'h800);
    wait_slots(20);
    set_traffic(8, 11, 0.0, '0);
    set_traffic(7, 7, 0.0, '0);
    wait_slots(20);
    queue_read(6, 11, 2, COUNT);
  endtask

  task automatic run_random();
    logic [31:0] status;
    bus_result_t result;
    junk_arrivals = 1;
    start_up();
    for (int epoch = 0; epoch < 40; epoch++) begin
      int first;
      int last;
      logic [31:0] mask;
      real rate;
      logic [3:0] classes;
      first = random_below(PORTS);
      last = first + random_below(PORTS - first);
      if (random_chance(0.3)) begin
        mask = 32'h1 << random_below(PORTS);
        mask |= 32'h1 << random_below(PORTS);
      end else begin
        mask = random32();
      end
      rate = 0.1 + 0.9 * (real'(random_below(100)) / 100.0);
      classes = 4'(random32() | 1);
      set_traffic(first, last, rate, mask, classes);
      for (int access = 0; access < 3; access++) begin
        int i = random_below(PORTS);
        int j = random_below(PORTS);
        int c = random_below(CLASSES);
        case (random_below(8))
          0, 1: queue_write(i, j, c, QUANTUM, 1 + random_below(15));
          2: write_increment(i, j, random_chance(0.5) ? 1 + random_below(64) : 1 + random_below(MAX_INCREMENT));
          3: queue_read(i, j, c, random_below(4));
          4: queue_read(i, j, c, COUNT);
          5: read_status(status);
          6: queue_write(i, j, c, random_below(2) ? COUNT : CREDIT, 1, 1);
          default: queue_write(i, j, c, QUANTUM, 16 + random_below(100), 1);
        endcase
      end
      wait_slots(1 + random_below(12));
    end
    wait_slots(20);
  endtask

  // ------------------------------------------------------------------------
  // Top

  task automatic finish_run();
    set_traffic(0, PORTS - 1, 0.0, '0);
    junk_arrivals = 0;
    if (running) wait_slots(4);
    if (config_ops.size() != 0) fail($sformatf("%0d register accesses never placed in a slot", config_ops.size()));
    if (status_checks.size() != 0) fail("STATUS checks left over");
    foreach (expected_pins[slot])
      if (slot < now_slot - 2) fail($sformatf("no grants seen for slot %0d", slot));
    foreach (observed_pins[slot]) fail($sformatf("grants of slot %0d never predicted", slot));
    if (failed) return;
    $display("%0d slots compared, %0d grants, %0d leads held at 0, %0d at the top, %0d gaps closed", compared_slots,
             compared_grants, model.bottom_holds, model.top_holds, model.closings);
    $display("awake bits judged: %0d tiles awake with a backlog, %0d asleep with nothing to do", awake_checks, asleep_checks);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    arr_valid  = '0;
    arr_output = '0;
    arr_class  = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = IDLE;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = '0;
    hprot      = 4'b0011;
    hmastlock  = 1'b0;
    hwdata     = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    bist_start = 1'b0;
    for (int i = 0; i < PORTS; i++) set_traffic(i, i, 0.0, '0);

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    traffic_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    model = new();
    $display("run %s, seed %0d, period %0.3f ns, W = %0d", test_name, seed, period_ns, TAG_WIDTH);

    case (test_name)
      "full":         begin watchdog_cycles = 20000;  run_full(); end
      "load30":       begin watchdog_cycles = 20000;  run_load30(); end
      "idle":         begin watchdog_cycles = 20000;  run_idle(); end
      "wake":         begin watchdog_cycles = 30000;  run_idle(); run_wake(); end
      "single":       begin watchdog_cycles = 20000;  run_single(); end
      "weights":      begin watchdog_cycles = 60000;  run_weights(); restart_scheduler(); run_shares(); end
      "drift":        begin watchdog_cycles = 90000;  run_drift(); restart_scheduler(); run_closing(); restart_scheduler(); run_wrap();
                            restart_scheduler(); run_gaps(); end
      "wrap":         begin watchdog_cycles = 20000;  start_up(); run_wrap(); end
      "gaps":         begin watchdog_cycles = 20000;  start_up(); run_gaps(); end
      "closing":      begin watchdog_cycles = 20000;  start_up(); run_closing(); end
      "fabric_reset": begin watchdog_cycles = 45000;  run_fabric_reset(); run_config_reset(); end
      "bus_reset":    begin watchdog_cycles = 30000;  run_bus_reset(); run_bus_first(); run_defaults(); end
      "bist":         begin watchdog_cycles = 50000;  run_bist(); end
      "config":       begin watchdog_cycles = 30000;  run_config(); end
      "same_word":    begin watchdog_cycles = 160000; run_same_word(); end
      "random":       begin watchdog_cycles = 30000;  run_random(); end
      "shares":       begin watchdog_cycles = 20000;  start_up(); run_shares(); end
      "bus_first":    begin watchdog_cycles = 20000;  start_up(); run_bus_first(); end
      "defaults":     begin watchdog_cycles = 10000;  start_up(); run_defaults(); end
      "config_reset": begin watchdog_cycles = 20000;  start_up(); run_config_reset(); end
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
