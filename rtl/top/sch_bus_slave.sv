// AHB-Lite slave with ID, STATUS and the queue window on the configuration bus
//
// ID and STATUS answer without wait states. A queue-window access is checked, waits until
// no tile is still busy with an earlier request (one from before a bus reset), then goes
// out as a single cfg_valid pulse and holds hreadyout low until the addressed tile answers.
// Every response output is a register, so a write's value can only be checked in its data
// phase, and a refused queue write answers ERROR after one OKAY wait state. The cfg_*
// fields change only when a request is issued and have no reset, because a request from
// before a bus reset may still be running in its tile.
// The bus reaches each tile through a register of its own near the tile, and tiles 4 to 7
// through a shared stage at the centre of the strip before that. The answers come back
// through one register per tile. No stage has a reset, so a request that has left the
// slave always reaches its tile. The state machine and the returned status bits run on
// the free clock. Each register group that only loads on an event has a gate of its own
// beside it, since one gate for the whole slave, near the root of the tree, missed its
// enable's setup (runs top-34 and top-35).
// The synchronized bus reset ends two cycles after the pin rises, but AHB-Lite lets the
// master start a transfer in the first cycle that begins with hresetn high. The slave
// samples the pin itself to know that cycle, and takes its address phase as in IDLE.
module sch_bus_slave
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                hresetn,
  input  logic                                scheduler_reset_n,
  input  logic                                test_mode,

  // AHB-Lite
  input  logic                                hsel,
  input  logic [31:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic                                hready,
  input  logic [31:0]                         hwdata,
  output logic                                hreadyout,
  output logic                                hresp,
  output logic [31:0]                         hrdata,

  // scheduler status
  input  logic                                ready,
  input  logic                                ready_rise,
  input  logic                                bist_done,
  input  logic                                bist_fail,
  input  logic [TILES-1:0]                    tile_overflow,
  input  logic [TILES-1:0]                    tile_awake,

  // configuration bus, one copy a tile, with the address below the tile number
  output logic [TILES-1:0]                    tile_cfg_valid,
  output logic [TILES-1:0]                    tile_cfg_write,
  output logic [TILES-1:0][CFG_ADDR_WIDTH-4:0] tile_cfg_addr,
  output logic [TILES-1:0][CFG_DATA_WIDTH-1:0] tile_cfg_wdata,
  input  logic [TILES-1:0]                    cfg_done,
  input  logic [TILES-1:0][CFG_DATA_WIDTH-1:0] cfg_rdata,
  input  logic [TILES-1:0]                    cfg_busy
);

  localparam logic [31:0] ID = {16'h4453, 8'h01, 8'(TAG_WIDTH)};
  localparam logic [1:0] FIELD_QUANTUM = 2'd0;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DATA_CHECK,
    REQUEST,
    RESPONSE,
    ERROR
  } state_t;

  state_t                    state;
  state_t                    state_now;
  logic                      hresetn_seen;
  logic                      hresetn_seen_last;
  logic                      held;
  logic                      restart;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_addr;
  logic [CFG_DATA_WIDTH-1:0] request_data;
  logic                      status_write;
  logic                      defaults;
  logic [TILES-1:0]          overflow;
  logic [TILES-1:0]          overflow_seen;
  logic [TILES-1:0]          awake_seen;

  // request registers and the centre stage
  logic                      cfg_valid;
  logic                      cfg_write;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [CFG_DATA_WIDTH-1:0] cfg_wdata;
  logic                      east_valid;
  logic                      east_write;
  logic [CFG_ADDR_WIDTH-2:0] east_addr;
  logic [CFG_DATA_WIDTH-1:0] east_wdata;

  // return stage
  logic [TILES-1:0]                     done_returned;
  logic [TILES-1:0][CFG_DATA_WIDTH-1:0] rdata_returned;
  logic [TILES-1:0]                     busy_returned;
  logic                                 ready_returned;
  logic [1:0]                           drain_count;

  logic                      take;
  logic                      queue;
  logic                      id;
  logic                      status;
  logic                      refused;
  logic                      value_ok;
  logic                      issue;
  logic                      done;
  logic [CFG_DATA_WIDTH-1:0] response_data;
  logic                      defaults_next;
  logic [TILES-1:0]          overflow_next;
  logic [31:0]               status_word;

  // gates
  logic                                 data_clk;
  logic                                 data_enable;
  logic                                 held_clk;
  logic                                 held_enable;
  logic                                 east_clk;
  logic                                 east_enable;
  logic [TILES-1:0]                     stage_clk;
  logic [TILES-1:0]                     stage_enable;
  logic                                 return_clk;
  logic                                 return_enable;

  // next values
  logic [1:0]                           drain_next;
  logic                                 request_write_next;
  logic [CFG_ADDR_WIDTH-1:0]            request_addr_next;
  logic                                 east_valid_next;
  logic [TILES-1:0]                     stage_valid_next;
  logic [TILES-1:0]                     stage_write_next;
  logic [TILES-1:0][CFG_ADDR_WIDTH-4:0] stage_addr_next;
  logic [TILES-1:0][CFG_DATA_WIDTH-1:0] stage_wdata_next;
  logic [31:0]                          hrdata_next;

  // SEQ and NONSEQ differ only in bit 0, which the slave has no use for.
  logic                      unused_htrans;

  assign unused_htrans = htrans[0];

  // The hresetn pin as it stood at the edge that began this cycle, and at the edge before.
  // AHB-Lite releases HRESETn just after a rising edge, so the release is timed as an
  // input here. The pin falls at any time, but the sample counts only while the
  // synchronized reset is still low, which the pin's fall reaches two edges later: only a
  // pin that falls again within a cycle of its release can be sampled unsettled, and the
  // synchronized reset then follows within two cycles, while the drain count still bars
  // any request to the tiles.
  always_ff @(posedge clk) begin
    hresetn_seen <= hresetn;
    hresetn_seen_last <= hresetn_seen;
  end

  // held: the slave is in reset in this cycle, which began with the pin low, so it takes
  // no transfer and answers ready. restart: the first cycle that began with the pin high
  // after one that began with it low (cycle r of the release, while the synchronized reset
  // still lasts). The slave leaves whatever it was doing, as the reset would, and takes
  // this cycle's address phase as in IDLE. Compared with the synchronized reset at every
  // edge, a release that the synchronizer takes a cycle later than the sample leaves the
  // slave running in that cycle, and one that it takes a cycle earlier holds the slave in
  // reset through cycle r, as before.
  assign held = !reset_n && !hresetn_seen;
  assign restart = hresetn_seen && !hresetn_seen_last;
  assign state_now = restart ? IDLE : state;

  // address phase decode
  assign take = hsel && hready && htrans[1];
  assign queue = haddr[16];
  assign id = !queue && haddr[15:2] == 14'd0;
  assign status = !queue && haddr[15:2] == 14'd1;

  // Fields 2 and 3 of the window (count and credit) are read-only.
  always_comb begin
    refused = 1'b0;
    if (haddr[31:17] != 15'd0 || haddr[1:0] != 2'd0 || hsize != 3'd2) begin
      refused = 1'b1;
    end
    if (!queue && !id && !status) begin
      refused = 1'b1;
    end
    if (hwrite && (id || (queue && haddr[3]))) begin
      refused = 1'b1;
    end
    if (queue && !ready) begin
      refused = 1'b1;
    end
  end

  // write values in the data phase
  always_comb begin
    if (request_addr[1:0] == FIELD_QUANTUM) begin
      value_ok = hwdata[31:QUANTUM_WIDTH] == '0 && hwdata[QUANTUM_WIDTH-1:0] != '0;
    end else begin
      value_ok = hwdata[31:INCREMENT_WIDTH-1] == '0 && hwdata[INCREMENT_WIDTH-2:0] != '0;
    end
  end

  // The checks start once the reset has been held for four cycles in a row: the state is
  // arbitrary until a reset has acted, and a register that drives the reset
  // may start low by chance for a cycle or two.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!reset_n && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  // return stage
  always_ff @(posedge clk) begin
    done_returned <= cfg_done;
    busy_returned <= cfg_busy;
    ready_returned <= ready;
  end

  // The returned read data is used only in RESPONSE, which lasts at least the round trip
  // through the stages, so it loads only in that state and holds old answers otherwise.
  always_comb begin
    return_enable = !reset_n || state == RESPONSE;
  end

  sch_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rdata_returned <= cfg_rdata;
  end

  // A request that left in the first cycle of a bus reset reaches tiles 4 to 7 two cycles
  // later, and their cfg_busy gets back here two cycles after that. The busy bits can be
  // stale until then, so the first issue after a bus reset waits three cycles.
  always_comb begin
    if (!reset_n) begin
      drain_next = DRAIN_CYCLES;
    end else if (drain_count != 2'd0) begin
      drain_next = drain_count - 2'd1;
    end else begin
      drain_next = drain_count;
    end
  end

  always_ff @(posedge clk) begin
    drain_count <= drain_next;
  end

  // issue and answer
  assign issue = state == REQUEST && ready && !(|busy_returned) && drain_count == 2'd0;
  assign done = done_returned[cfg_addr[CFG_ADDR_WIDTH-1 -: 3]];

  always_comb begin
    response_data = '0;
    for (int t = 0; t < TILES; t++) begin
      response_data = response_data | rdata_returned[t];
    end
  end

  // transfer state
  always_ff @(posedge clk) begin
    if (held) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      cfg_valid <= 1'b0;
      status_write <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      status_write <= 1'b0;
      case (state_now)
        IDLE: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (take && refused) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (take && queue) begin
            state <= hwrite ? DATA_CHECK : REQUEST;
            hreadyout <= 1'b0;
          end else if (take && hwrite) begin
            status_write <= 1'b1;
          end
        end
        DATA_CHECK: begin
          if (value_ok) begin
            state <= REQUEST;
          end else begin
            state <= ERROR;
            hresp <= 1'b1;
          end
        end
        REQUEST: begin
          if (!ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (issue) begin
            state <= RESPONSE;
            cfg_valid <= 1'b1;
          end
        end
        // The tile's answer is a cycle late here, so the fabric reset is compared at the
        // same delay, and a request that the tile finished just before it still ends OKAY.
        RESPONSE: begin
          if (done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end else if (!ready_returned) begin
            state <= ERROR;
            hresp <= 1'b1;
          end
        end
        // first ERROR cycle, and the unused codes
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // The request fields follow the address bus in every idle cycle and hold from the
  // cycle that takes a queue access. A refused access never reaches REQUEST, so they need
  // no decode of the pins, which made the path 8.4 ps late at SS (run top-37). They stay
  // on the free clock, because a gate enable from the pins would be later still.
  always_comb begin
    if (state_now == IDLE) begin
      request_write_next = hwrite;
      request_addr_next = haddr[CFG_ADDR_WIDTH+1:2];
    end else begin
      request_write_next = request_write;
      request_addr_next = request_addr;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= request_write_next;
    request_addr <= request_addr_next;
  end

  // write data of the data phase
  always_comb begin
    data_enable = !reset_n || state == DATA_CHECK;
  end

  sch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= hwdata[CFG_DATA_WIDTH-1:0];
  end

  // request fields, held for the tiles
  always_comb begin
    held_enable = !reset_n || issue;
  end

  sch_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    cfg_write <= request_write;
    cfg_addr <= request_addr;
    cfg_wdata <= request_data;
  end

  // centre stage for tiles 4 to 7
  // The valid bit runs on the free clock, so that it is known two cycles after any bus
  // reset, and the fields load only with a request.
  assign east_valid_next = cfg_valid && cfg_addr[CFG_ADDR_WIDTH-1];

  always_ff @(posedge clk) begin
    east_valid <= east_valid_next;
  end

  always_comb begin
    east_enable = !reset_n || cfg_valid;
  end

  sch_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (test_mode),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_write <= cfg_write;
    east_addr <= cfg_addr[CFG_ADDR_WIDTH-2:0];
    east_wdata <= cfg_wdata;
  end

  // Tile stages. The valid bit is decoded for its tile here, so that the tile sees only
  // its own requests and the clock gate can use the bit as it stands.
  always_comb begin
    for (int t = 0; t < TILES/2; t++) begin
      stage_valid_next[t] = cfg_valid && cfg_addr[CFG_ADDR_WIDTH-1 -: 3] == 3'(t);
      stage_write_next[t] = cfg_write;
      stage_addr_next[t] = cfg_addr[CFG_ADDR_WIDTH-4:0];
      stage_wdata_next[t] = cfg_wdata;
    end
    for (int t = TILES/2; t < TILES; t++) begin
      stage_valid_next[t] = east_valid && east_addr[CFG_ADDR_WIDTH-2 -: 2] == 2'(t);
      stage_write_next[t] = east_write;
      stage_addr_next[t] = east_addr[CFG_ADDR_WIDTH-4:0];
      stage_wdata_next[t] = east_wdata;
    end
  end

  // The valid bits run on the free clock, like that of the centre stage. Each tile
  // stage's fields have a gate beside them and load only for a request to that tile,
  // since the tile reads them only with its valid bit.
  always_ff @(posedge clk) begin
    tile_cfg_valid <= stage_valid_next;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_stage
    always_comb begin
      stage_enable[t] = !reset_n || stage_valid_next[t];
    end

    sch_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[t]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[t])
    );

    always_ff @(posedge stage_clk[t]) begin
      tile_cfg_write[t] <= stage_write_next[t];
      tile_cfg_addr[t] <= stage_addr_next[t];
      tile_cfg_wdata[t] <= stage_wdata_next[t];
    end
  end

  // The overflow bits come from across the strip, so they are registered before they
  // join the sticky bits and the read data.
  always_ff @(posedge clk) begin
    overflow_seen <= tile_overflow;
    awake_seen <= tile_awake;
  end

  // STATUS, with the clear of a write in the same cycle already applied
  assign defaults_next = ready_rise || (defaults && !(status_write && hwdata[1]));
  assign overflow_next = overflow_seen | (overflow & ~({TILES{status_write}} & hwdata[8 +: TILES]));
  assign status_word = {8'd0, awake_seen, overflow_next, 4'd0, bist_fail, bist_done, defaults_next, ready};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= '0;
    end else begin
      overflow <= overflow_next;
    end
  end

  // STATUS.defaults tells of the sweeps, so the bus reset leaves it alone: the end of a
  // sweep sets it in any cycle, also while the bus reset holds the slave, and only a W1C
  // clears it. Both resets at once (power-up, leaving test mode) clear it, so that it
  // starts known. A W1C can act only in a cycle in which the slave runs or in the first
  // cycle of its reset, the data phase of a write that it had already answered.
  always_ff @(posedge clk) begin
    if (!reset_n && !scheduler_reset_n) begin
      defaults <= 1'b0;
    end else begin
      defaults <= defaults_next;
    end
  end

  // read data
  always_comb begin
    if (held) begin
      hrdata_next = '0;
    end else if (state_now == IDLE && take && !queue && !hwrite) begin
      hrdata_next = id ? ID : status_word;
    end else if (state_now == RESPONSE && done) begin
      hrdata_next = {{(32-CFG_DATA_WIDTH){1'b0}}, response_data};
    end else begin
      hrdata_next = hrdata;
    end
  end

  always_ff @(posedge clk) begin
    hrdata <= hrdata_next;
  end

  // gated registers
  held_loads : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    issue |=> {cfg_write, cfg_addr, cfg_wdata} === $past({request_write, request_addr, request_data}));

  // Closure checks. Each gate opens only for its own event or a bus reset.
  data_gate_closed : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_armed !== 1'b1)
    (reset_n && state != DATA_CHECK) === 1'b1 |-> data_enable !== 1'b1);

  held_gate_closed : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_armed !== 1'b1)
    (reset_n && !issue) === 1'b1 |-> held_enable !== 1'b1);

  east_gate_closed : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_armed !== 1'b1)
    (reset_n && !cfg_valid) === 1'b1 |-> east_enable !== 1'b1);

  stage_gates_closed : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_armed !== 1'b1)
    (reset_n && !cfg_valid && !east_valid) === 1'b1 |-> (|stage_enable) !== 1'b1);

  return_gate_closed : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_armed !== 1'b1)
    (reset_n && state != RESPONSE) === 1'b1 |-> return_enable !== 1'b1);

  // A cycle of the bus reset that began with the pin low leaves the slave idle and ready,
  // with no request, no status write and no ERROR in the next cycle.
  held_quiet : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    held === 1'b1 |=> (state == IDLE && hreadyout && !hresp && !cfg_valid && !status_write) === 1'b1);

  // protocol checks
  assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) cfg_valid |=> !cfg_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) hresp && !hreadyout |=> hresp && hreadyout);

endmodule
