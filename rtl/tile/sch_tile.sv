// Scheduling tile: four inputs, their 128 VOQs and two SRAM ports
module sch_tile
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2:0]                          tile_id,

  // slot timing from the top
  input  logic [3:0]                          slot_phase,
  input  logic [4:0]                          slot_pointer,
  input  logic [TAG_WIDTH-1:0]                slot_step,
  input  logic [BIN_WIDTH-1:0]                slot_close_bin,
  input  logic [BIN_WIDTH-1:0]                slot_close_drop,

  // arrivals of this tile's four inputs
  input  logic [TILE_INPUTS-1:0]              arr_valid,
  input  logic [TILE_INPUTS*5-1:0]            arr_output,
  input  logic [TILE_INPUTS*2-1:0]            arr_class,

  // local minimum per output (0 to 15 north, 16 to 31 south)
  output logic [PORTS-1:0]                    req_valid,
  output logic [PORTS*TAG_WIDTH-1:0]          req_key,
  output logic [PORTS*RANK_WIDTH-1:0]         req_rank,

  // winner per output from the reductions
  input  logic [PORTS-1:0]                    win_valid,
  input  logic [PORTS*5-1:0]                  win_input,

  // outputs accepted by this tile's inputs
  output logic [PORTS-1:0]                    acc_valid,

  // bins that hold a lead or a pending update of this tile
  output logic [BINS-1:0]                     bin_map,

  // grants of this tile's inputs
  output logic [TILE_INPUTS-1:0]              gnt_valid,
  output logic [TILE_INPUTS*5-1:0]            gnt_output,
  output logic [TILE_INPUTS*2-1:0]            gnt_class,

  // SRAM of inputs 0 and 1
  output logic                                mem0_ce,
  output logic                                mem0_we,
  output logic [7:0]                          mem0_addr,
  output logic [31:0]                         mem0_wdata,
  input  logic [31:0]                         mem0_rdata,

  // SRAM of inputs 2 and 3
  output logic                                mem1_ce,
  output logic                                mem1_we,
  output logic [7:0]                          mem1_addr,
  output logic [31:0]                         mem1_wdata,
  input  logic [31:0]                         mem1_rdata,

  // configuration bus
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]           cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]           cfg_wdata,
  output logic                                cfg_done,
  output logic [CFG_DATA_WIDTH-1:0]           cfg_rdata,
  output logic                                cfg_busy,

  // status
  output logic                                tile_busy,
  output logic                                tile_ready,
  output logic                                tile_overflow,

  // test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out
);

  localparam int GROUPS = PORTS / GROUP_VOQS;

  logic [SLOT_CYCLES-1:0]                              phase;
  logic                                                commit;
  logic                                                request_phase;
  logic                                                request_clear;
  logic                                                grant_phase;
  logic                                                accept_phase;
  logic                                                accept_clear;
  logic                                                pointer_clk;
  logic                                                slot_enable;
  logic                                                slot_front_clk;
  logic                                                slot_clk;
  logic [TAG_WIDTH-1:0]                                step;
  logic [BIN_WIDTH-1:0]                                close_bin;
  logic [BIN_WIDTH-1:0]                                close_drop;
  logic [BIN_WIDTH-1:0]                                commit_drop;
  logic                                                pointer_enable;
  logic [4:0]                                          pointer;
  logic [TILE_INPUTS-1:0][4:0]                         accept_offset;
  logic [TILE_INPUTS-1:0][4:0]                         offset_next;
  logic [8:0]                                          sweep_address;
  logic                                                sweep_valid;
  logic [TILE_INPUTS-1:0][PORTS-1:0][TAG_WIDTH-1:0]    leads;
  logic [TILE_INPUTS-1:0][PORTS-1:0]                   backlogged;
  logic [TILE_INPUTS-1:0]                              matched;
  logic [TILE_INPUTS-1:0]                              pending_valid;
  logic [TILE_INPUTS-1:0][BIN_WIDTH-1:0]               pending_bin;
  logic [TILE_INPUTS-1:0]                              requesting;
  logic [TILE_INPUTS-1:0]                              accept_valid;
  logic [TILE_INPUTS-1:0][4:0]                         accept_output;
  logic [TILE_INPUTS-1:0][TAG_WIDTH-1:0]               accept_key;
  logic [PORTS-1:0]                                    accepted_outputs;
  logic                                                acc_clk;
  logic                                                acc_enable;
  logic [TILE_INPUTS-1:0][1:0]                         choice_class;
  logic [TILE_INPUTS-1:0]                              service_valid;
  logic [TILE_INPUTS-1:0]                              service_fresh;
  logic [TILE_INPUTS-1:0]                              result_valid;
  logic [1:0][1:0]                                     result_state;
  logic [1:0]                                          result_advance;
  logic [1:0][INCREMENT_WIDTH-1:0]                     result_increment;
  logic [TILE_INPUTS-1:0]                              row_busy;
  logic [1:0]                                          port_busy;
  logic [1:0]                                          overflow;
  logic                                                cfg_take;
  logic [1:0]                                          config_read;
  logic [1:0]                                          config_active;
  logic                                                config_write;
  logic [1:0]                                          config_field;
  logic [7:0]                                          config_address;
  logic [CFG_DATA_WIDTH-1:0]                           config_data;
  logic [1:0][CFG_DATA_WIDTH-1:0]                      config_value;
  logic [1:0]                                          memory_ce;
  logic [1:0]                                          memory_we;
  logic [1:0][7:0]                                     memory_addr;
  logic [1:0][31:0]                                    memory_wdata;
  logic [1:0][31:0]                                    memory_rdata;
  logic                                                busy_next;
  logic                                                pointer_front_clk;
  logic                                                acc_front_clk;
  logic                                                status_front_clk;
  logic                                                status_clk;
  logic                                                status_enable;
  logic [GROUP_VOQS:0]                                 scan_step;
  logic [GROUP_VOQS:0]                                 scan_step_next;
  logic                                                scan_enable;
  logic                                                scan_clk;
  logic                                                lead_scan;
  logic                                                pending_scan;
  logic [TILE_INPUTS-1:0][GROUPS-1:0]                  scan_valid;
  logic [TILE_INPUTS-1:0][GROUPS-1:0][BIN_WIDTH-1:0]   scan_bin;
  logic [BINS-1:0]                                     scan_map;
  logic [BINS-1:0]                                     map_next;
  logic                                                map_window;
  logic                                                map_enable;
  logic                                                map_front_clk;
  logic                                                map_clk;

  // The checks start once the reset has been held for four cycles in a row: the state is
  // arbitrary until a reset has acted, and a register that drives the reset
  // may start low by chance for a cycle or two.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!rst_n && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  // Phases count only once the sweep is over, because the top's slot counter may not
  // run before every tile is ready.
  always_comb begin
    phase = tile_ready ? SLOT_CYCLES'(1) << slot_phase : '0;
    commit = phase[1];
    request_phase = phase[2] || phase[7] || phase[12];
    request_clear = phase[3] || phase[8] || phase[13];
    grant_phase = phase[5] || phase[10] || phase[15];
    accept_phase = phase[6] || phase[11] || phase[0];
    accept_clear = phase[7] || phase[12] || phase[1];
  end

  // pointer and accept offsets
  // The pointer of slot n holds from phase 1 to phase 0 of slot n+1, so copies taken in
  // phase 1 serve every request and accept of the slot. They are also taken while the
  // tile is not ready and in the first cycle after a sleep, because the pointer falls to
  // 31 after a reset and moves on while the tile's clock is stopped.
  always_comb begin
    pointer_enable = !rst_n || commit || !tile_ready || !tile_busy;
    for (int k = 0; k < TILE_INPUTS; k++) begin
      offset_next[k] = slot_pointer + {tile_id, 2'(k)};
    end
  end

  // Each gate of the tile's own registers has a front gate with the same enable, so
  // that these registers sit two gates deep like the rest and the tree needs no padding.
  sch_clock_gate u_pointer_front_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (pointer_front_clk)
  );

  sch_clock_gate u_pointer_gate (
    .clk         (pointer_front_clk),
    .enable      (pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer <= slot_pointer;
    accept_offset <= offset_next;
  end

  pointer_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !pointer_enable |-> {slot_pointer, offset_next} === {pointer, accept_offset});

  // step and closing for the commit
  // The top's copies arrive late at the far tiles, and the commit takes them through a
  // subtraction of the full width, so we take our own copies in phase 0, where both are
  // settled. A tile that is not busy at the commit may have missed that edge, because
  // its clock can start in phase 1, but then every lead is 0 and nothing is pending,
  // which no step or drop changes. Its drop is forced to 0 so that the closing checks
  // stay exact.
  always_comb begin
    slot_enable = !rst_n || phase[0];
    commit_drop = tile_busy ? close_drop : '0;
  end

  sch_clock_gate u_slot_front_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_mode),
    .gated_clk   (slot_front_clk)
  );

  sch_clock_gate u_slot_gate (
    .clk         (slot_front_clk),
    .enable      (slot_enable),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    step <= slot_step;
    close_bin <= slot_close_bin;
    close_drop <= slot_close_drop;
  end

  slot_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!tile_ready || slot_phase != 4'd0)) === 1'b1 |-> slot_enable !== 1'b1);

  // a busy tile commits with the values of this slot
  slot_copies_current : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit && tile_busy |-> {step, close_bin, close_drop} == {slot_step, slot_close_bin, slot_close_drop});

  // initialization sweep
  // The address runs one step past the last word, so that tile_ready rises only once
  // the last write is done.
  always_comb begin
    sweep_valid = !tile_ready && !sweep_address[8];
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
      sweep_address <= '0;
    end else if (!tile_ready) begin
      sweep_address <= sweep_address + 9'd1;
      tile_ready <= sweep_address[8];
    end
  end

  // inputs
  for (genvar k = 0; k < TILE_INPUTS; k++) begin : g_input
    sch_input_row u_row (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .commit           (commit),
      .step             (step),
      .close_bin        (close_bin),
      .close_drop       (commit_drop),
      .arrival_valid    (commit && arr_valid[k]),
      .arrival_output   (arr_output[5*k +: 5]),
      .arrival_class    (arr_class[2*k +: 2]),
      .accept_valid     (accept_valid[k]),
      .accept_output    (accept_output[k]),
      .accept_key       (accept_key[k]),
      .result_valid     (result_valid[k]),
      .result_state     (result_state[k/2]),
      .result_advance   (result_advance[k/2]),
      .result_increment (result_increment[k/2]),
      .leads            (leads[k]),
      .backlogged       (backlogged[k]),
      .matched          (matched[k]),
      .pending_valid    (pending_valid[k]),
      .pending_bin      (pending_bin[k]),
      .gnt_valid        (gnt_valid[k]),
      .gnt_output       (gnt_output[5*k +: 5]),
      .gnt_class        (gnt_class[2*k +: 2]),
      .choice_class     (choice_class[k]),
      .service_valid    (service_valid[k]),
      .service_fresh    (service_fresh[k]),
      .row_busy         (row_busy[k])
    );

    sch_accept u_accept (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .tile_id       (tile_id),
      .input_index   (2'(k)),
      .offset        (accept_offset[k]),
      .win_valid     (win_valid),
      .win_input     (win_input),
      .leads         (leads[k]),
      .grant_phase   (grant_phase),
      .accept_phase  (accept_phase),
      .matched       (matched[k]),
      .requesting    (requesting[k]),
      .accept_valid  (accept_valid[k]),
      .accept_output (accept_output[k]),
      .accept_key    (accept_key[k])
    );
  end

  // requests
  sch_request u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .tile_id       (tile_id),
    .pointer       (pointer),
    .request_phase (request_phase),
    .clear_phase   (request_clear),
    .leads         (leads),
    .backlogged    (backlogged),
    .matched       (matched),
    .requesting    (requesting),
    .req_valid     (req_valid),
    .req_key       (req_key),
    .req_rank      (req_rank)
  );

  // accepts
  always_comb begin
    accepted_outputs = '0;
    for (int k = 0; k < TILE_INPUTS; k++) begin
      if (accept_valid[k]) begin
        accepted_outputs[accept_output[k]] = 1'b1;
      end
    end
  end

  // The accepts are registered in A2 and cleared in the cycle after, each only when
  // there is one.
  always_comb begin
    acc_enable = !rst_n || accept_phase && |accept_valid || accept_clear && |acc_valid;
  end

  // The accept registers' gates open only in reset, an accept phase with an accept and a
  // clearing cycle with one to clear. An enable held high elsewhere changes only power,
  // which no bench run sees (a survivor of the top's mutant check on the release-1.3 RTL).
  acc_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && !(accept_phase && |accept_valid) && !(accept_clear && |acc_valid)) === 1'b1
      |-> acc_enable !== 1'b1);

  sch_clock_gate u_acc_front_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_mode),
    .gated_clk   (acc_front_clk)
  );

  sch_clock_gate u_acc_gate (
    .clk         (acc_front_clk),
    .enable      (acc_enable),
    .test_enable (test_mode),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      acc_valid <= accepted_outputs;
    end
  end

  acc_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !acc_enable |-> accepted_outputs === acc_valid);

  // bin map
  // Leads hold from phase 2 to the commit, and the pending updates that the commit takes
  // are formed in phases 4 and 5. We read one VOQ of each of the 16 groups per cycle in
  // phases 2 to 9, then the four pending updates in phase 10 through the first group's
  // decoders, and OR their bins into the map. The map itself is the output, complete from
  // phase 11 to phase 2, where the top reads it in phase 11.
  // The scan steps through a one-hot register loaded at the commit, so the map and its
  // gate enable start from a flop rather than from the phase pins, which arrive late.
  always_comb begin
    scan_step_next = phase[1] ? (GROUP_VOQS+1)'(1) : scan_step << 1;
    scan_enable = !rst_n || phase[1] || |scan_step;
    lead_scan = |scan_step[GROUP_VOQS-1:0];
    pending_scan = scan_step[GROUP_VOQS];
    for (int k = 0; k < TILE_INPUTS; k++) begin
      for (int m = 0; m < GROUPS; m++) begin
        scan_valid[k][m] = lead_scan;
        scan_bin[k][m] = '0;
        for (int v = 0; v < GROUP_VOQS; v++) begin
          scan_bin[k][m] |= leads[k][GROUP_VOQS*m+v][TAG_WIDTH-1:BIN_LSB] & {BIN_WIDTH{scan_step[v]}};
        end
      end
      scan_valid[k][0] = lead_scan || pending_scan && pending_valid[k];
      scan_bin[k][0] |= pending_bin[k] & {BIN_WIDTH{pending_scan && pending_valid[k]}};
    end
  end

  always_comb begin
    scan_map = '0;
    for (int k = 0; k < TILE_INPUTS; k++) begin
      for (int m = 0; m < GROUPS; m++) begin
        for (int b = 0; b < BINS; b++) begin
          scan_map[b] |= scan_valid[k][m] && scan_bin[k][m] == BIN_WIDTH'(b);
        end
      end
    end
    map_next = scan_step[0] ? scan_map : bin_map | scan_map;
  end

  // Map gates. The front gate opens in phases 1 to 10, the scan register's gate behind it
  // likewise, and the map gate in phase 2, which starts the map afresh, and then only for
  // a bin not yet in the map.
  always_comb begin
    map_window = scan_enable;
    map_enable = !rst_n || scan_step[0] || (lead_scan || pending_scan) && |(scan_map & ~bin_map);
  end

  sch_clock_gate u_scan_gate (
    .clk         (map_front_clk),
    .enable      (scan_enable),
    .test_enable (test_mode),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (!rst_n) begin
      scan_step <= '0;
    end else begin
      scan_step <= scan_step_next;
    end
  end

  sch_clock_gate u_map_front_gate (
    .clk         (clk),
    .enable      (map_window),
    .test_enable (test_mode),
    .gated_clk   (map_front_clk)
  );

  sch_clock_gate u_map_gate (
    .clk         (map_front_clk),
    .enable      (map_enable),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  // A tile holds bin 0 alone after reset and whenever its clock stops, since all its
  // leads are 0 by then, so a sleeping tile never hides a gap from the top.
  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      bin_map <= BINS'(1);
    end else begin
      bin_map <= map_next;
    end
  end

  map_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!tile_ready || !(slot_phase inside {[4'd1:4'd10]}))) === 1'b1 |-> map_window !== 1'b1);

  map_gate_covered : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    map_enable === 1'b1 |-> map_window === 1'b1);

  map_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !map_enable |-> map_next === bin_map);

  sleeping_scan_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !tile_busy |-> scan_step == '0);

  sleeping_map_bin_zero : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !tile_busy |-> bin_map == BINS'(1));

  // SRAM ports, inputs 0 and 1 on the first, 2 and 3 on the second
  for (genvar m = 0; m < 2; m++) begin : g_port
    sch_memory_port u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .phase              (phase),
      .sweep_valid        (sweep_valid),
      .sweep_address      (sweep_address[7:0]),
      .first_matched      (matched[2*m]),
      .first_choice_class (choice_class[2*m]),
      .service_valid      (service_valid[2*m +: 2]),
      .service_output     (gnt_output[10*m +: 10]),
      .service_class      (gnt_class[4*m +: 4]),
      .service_fresh      (service_fresh[2*m +: 2]),
      .arrival_valid      (arr_valid[2*m +: 2]),
      .arrival_output     (arr_output[10*m +: 10]),
      .arrival_class      (arr_class[4*m +: 4]),
      .config_read        (config_read[m]),
      .config_active      (config_active[m]),
      .config_write       (config_write),
      .config_field       (config_field),
      .config_address     (config_address),
      .config_data        (config_data),
      .config_value       (config_value[m]),
      .result_valid       (result_valid[2*m +: 2]),
      .result_state       (result_state[m]),
      .result_advance     (result_advance[m]),
      .result_increment   (result_increment[m]),
      .overflow           (overflow[m]),
      .port_busy          (port_busy[m]),
      .mem_ce             (memory_ce[m]),
      .mem_we             (memory_we[m]),
      .mem_addr           (memory_addr[m]),
      .mem_wdata          (memory_wdata[m]),
      .mem_rdata          (memory_rdata[m])
    );
  end

  always_comb begin
    mem0_ce = memory_ce[0];
    mem0_we = memory_we[0];
    mem0_addr = memory_addr[0];
    mem0_wdata = memory_wdata[0];
    mem1_ce = memory_ce[1];
    mem1_we = memory_we[1];
    mem1_addr = memory_addr[1];
    mem1_wdata = memory_wdata[1];
    memory_rdata[0] = mem0_rdata;
    memory_rdata[1] = mem1_rdata;
  end

  // configuration
  sch_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tile_id        (tile_id),
    .tile_ready     (tile_ready),
    .issue_phase    (phase[8]),
    .finish_phase   (phase[11]),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_busy       (cfg_busy),
    .cfg_take       (cfg_take),
    .config_read    (config_read),
    .config_active  (config_active),
    .config_write   (config_write),
    .config_field   (config_field),
    .config_address (config_address),
    .config_data    (config_data),
    .config_value   (config_value)
  );

  // status
  // The top stops the clock while tile_busy is low, so it also covers every output
  // that must still fall and every event taken in this cycle. It also holds from the
  // commit to the end of the map scan, because the top may wake the tile in any phase
  // and a scan step frozen part-way would run on outside phases 1 to 10.
  always_comb begin
    busy_next = !tile_ready || |row_busy || |port_busy || cfg_busy || cfg_take || cfg_done
             || |req_valid || |acc_valid || tile_overflow || commit || |scan_step;
  end

  // status gate
  // The sweep runs while tile_ready is low. After it, the gate opens only in a cycle in
  // which tile_busy or tile_overflow takes a new value.
  always_comb begin
    status_enable = !rst_n || !tile_ready || busy_next != tile_busy || (|overflow) != tile_overflow;
  end

  sch_clock_gate u_status_front_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (test_mode),
    .gated_clk   (status_front_clk)
  );

  sch_clock_gate u_status_gate (
    .clk         (status_front_clk),
    .enable      (status_enable),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  status_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !status_enable |-> {busy_next, |overflow, tile_ready} === {tile_busy, tile_overflow, tile_ready});

  // Closure check. The status gate stays shut while the tile is ready and its busy and
  // overflow flags keep their values.
  status_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && tile_ready && busy_next == tile_busy && (|overflow) == tile_overflow) === 1'b1
      |-> status_enable !== 1'b1);

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      tile_busy <= 1'b1;
      tile_overflow <= 1'b0;
    end else begin
      tile_busy <= busy_next;
      tile_overflow <= |overflow;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // Closure check of the request stage. Its phase inputs are high only in phases 2, 7 and
  // 12 and the cycle after each, and never before the sweep is over.
  request_phases_only : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!tile_ready || !(slot_phase inside {4'd2, 4'd3, 4'd7, 4'd8, 4'd12, 4'd13}))) === 1'b1 |-> (request_phase || request_clear) !== 1'b1);

  // invariants
  step_nonzero : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit |-> step != '0);

  // A closed gap has two empty bins or more, the lowest of which is bin 0 or above.
  close_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit && commit_drop != '0 |-> commit_drop < close_bin);

endmodule
