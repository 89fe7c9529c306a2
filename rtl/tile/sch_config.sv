// Configuration engine: holds one request for this tile's inputs until it is done.
// The request is carried out in the configuration slot of its input's SRAM, read in
// phase 9 and written in phase 12. An increment write takes four slots, one for each
// class word of the VOQ, starting with class 0.
module sch_config
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [2:0]                          tile_id,
  input  logic                                tile_ready,
  input  logic                                issue_phase,
  input  logic                                finish_phase,

  // configuration bus
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]           cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]           cfg_wdata,
  output logic                                cfg_done,
  output logic [CFG_DATA_WIDTH-1:0]           cfg_rdata,
  output logic                                cfg_busy,
  output logic                                cfg_take,

  // to the SRAM ports
  output logic [1:0]                          config_read,
  output logic [1:0]                          config_active,
  output logic                                config_write,
  output logic [1:0]                          config_field,
  output logic [7:0]                          config_address,
  output logic [CFG_DATA_WIDTH-1:0]           config_data,
  input  logic [1:0][CFG_DATA_WIDTH-1:0]      config_value
);

  localparam logic [1:0] INCREMENT_FIELD = 2'd1;

  logic [1:0]                          local_input;
  logic [4:0]                          voq_output;
  logic [1:0]                          voq_class;
  logic [1:0]                          class_step;
  logic                                issued;
  logic                                finish;
  logic                                config_front_clk;
  logic                                config_clk;
  logic                                config_enable;
  logic                                write_next;
  logic [1:0]                          input_next;
  logic [4:0]                          output_next;
  logic [1:0]                          class_next;
  logic [1:0]                          field_next;
  logic [CFG_DATA_WIDTH-1:0]           data_next;
  logic                                busy_next;
  logic                                issued_next;
  logic [1:0]                          step_next;
  logic                                done_next;
  logic [CFG_DATA_WIDTH-1:0]           rdata_next;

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

  // engine gate
  // A request changes nothing before the bus offers it, and the answer clears one cycle
  // after cfg_done.
  always_comb begin
    config_enable = !rst_n || cfg_valid || cfg_busy || cfg_done;
  end

  // A front gate with the same enable keeps the engine registers two gates deep, as every
  // register of the tile is, so that the tree needs no padding.
  sch_clock_gate u_config_front_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_front_clk)
  );

  sch_clock_gate u_config_gate (
    .clk         (config_front_clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  config_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !config_enable |-> {write_next, input_next, output_next, class_next, field_next, data_next, busy_next, issued_next, step_next, done_next, rdata_next}
                       === {config_write, local_input, voq_output, voq_class, config_field, config_data, cfg_busy, issued, class_step, cfg_done, cfg_rdata});

  // request
  always_comb begin
    cfg_take = cfg_valid && tile_ready && !cfg_busy && cfg_addr[13:11] == tile_id;
  end

  always_comb begin
    if (cfg_take) begin
      write_next = cfg_write;
      input_next = cfg_addr[10:9];
      output_next = cfg_addr[8:4];
      class_next = cfg_addr[3:2];
      field_next = cfg_addr[1:0];
      data_next = cfg_wdata;
    end else begin
      write_next = config_write;
      input_next = local_input;
      output_next = voq_output;
      class_next = voq_class;
      field_next = config_field;
      data_next = config_data;
    end
  end

  always_ff @(posedge config_clk) begin
    config_write <= write_next;
    local_input <= input_next;
    voq_output <= output_next;
    voq_class <= class_next;
    config_field <= field_next;
    config_data <= data_next;
  end

  // slot of the access
  always_comb begin
    finish = finish_phase && issued && (!config_write || config_field != INCREMENT_FIELD || class_step == 2'd3);
    for (int m = 0; m < 2; m++) begin
      config_read[m] = issue_phase && cfg_busy && local_input[1] == 1'(m);
      config_active[m] = issued && local_input[1] == 1'(m);
    end
    if (config_field == INCREMENT_FIELD) begin
      config_address = {local_input[0], voq_output, class_step};
    end else begin
      config_address = {local_input[0], voq_output, voq_class};
    end
  end

  always_comb begin
    busy_next = cfg_busy;
    if (cfg_take) begin
      busy_next = 1'b1;
    end else if (finish) begin
      busy_next = 1'b0;
    end
    issued_next = issued;
    if (issue_phase) begin
      issued_next = cfg_busy;
    end else if (finish_phase) begin
      issued_next = 1'b0;
    end
    step_next = class_step;
    if (finish) begin
      step_next = '0;
    end else if (finish_phase && issued) begin
      step_next = class_step + 2'd1;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      issued <= 1'b0;
      class_step <= '0;
    end else begin
      cfg_busy <= busy_next;
      issued <= issued_next;
      class_step <= step_next;
    end
  end

  // answer
  always_comb begin
    done_next = finish;
    if (finish && !config_write) begin
      rdata_next = config_value[local_input[1]];
    end else begin
      rdata_next = '0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= done_next;
      cfg_rdata <= rdata_next;
    end
  end

  // invariants
  // A request meets the tile only while it holds none. The slave issues only while
  // STATUS.ready is set, but a request that it issued in the last cycle before a scheduler
  // reset cleared STATUS.ready can reach the tile after a short tile reset, before the
  // sweep, and the tile drops it. That happens only in the first two cycles after the
  // tile's reset, since the request passes at most two stages on its way.
  logic [1:0] reset_age = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_age <= 2'd0;
    else if (reset_age != 2'd3) reset_age <= reset_age + 2'd1;
  end

  single_request : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    cfg_valid && cfg_addr[13:11] == tile_id |-> !cfg_busy);

  request_when_ready : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    cfg_valid && cfg_addr[13:11] == tile_id |-> tile_ready || reset_age < 2'd2);

endmodule
