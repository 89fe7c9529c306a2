// Grant and crossbar output registers, loaded in phase 2 and valid for one cycle
module sch_result
  import sch_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 result_phase,

  // grants from the tiles, by input
  input  logic [PORTS-1:0]     grant_valid,
  input  logic [PORTS*5-1:0]   grant_output,
  input  logic [PORTS*2-1:0]   grant_class,

  // settings from the mask, by output
  input  logic [PORTS-1:0]     matched,
  input  logic [PORTS*5-1:0]   setting,

  // pins
  output logic [PORTS-1:0]     gnt_valid,
  output logic [PORTS*5-1:0]   gnt_output,
  output logic [PORTS*2-1:0]   gnt_class,
  output logic [PORTS-1:0]     xbar_valid,
  output logic [PORTS*5-1:0]   xbar_input,
  output logic                 xbar_load
);

  // The scheduler reset enters the load term directly, so the pins clear within three
  // cycles of rst_n and not one cycle later through the phase flag.
  logic load;

  assign load = reset_n && result_phase;

  always_ff @(posedge clk) begin
    xbar_load <= load;
  end

  // Fields of an invalid grant or setting are driven as 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      gnt_valid[i] <= load && grant_valid[i];
      gnt_output[i*5 +: 5] <= (load && grant_valid[i]) ? grant_output[i*5 +: 5] : 5'd0;
      gnt_class[i*2 +: 2] <= (load && grant_valid[i]) ? grant_class[i*2 +: 2] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      xbar_valid[j] <= load && matched[j];
      xbar_input[j*5 +: 5] <= (load && matched[j]) ? setting[j*5 +: 5] : 5'd0;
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

  // grants and settings agree at the pins
  for (genvar i = 0; i < PORTS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      gnt_valid[i] |-> xbar_valid[gnt_output[i*5 +: 5]] && xbar_input[gnt_output[i*5 +: 5]*5 +: 5] == 5'(i));
    assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      xbar_valid[i] |-> gnt_valid[xbar_input[i*5 +: 5]] && gnt_output[xbar_input[i*5 +: 5]*5 +: 5] == 5'(i));
  end

endmodule
