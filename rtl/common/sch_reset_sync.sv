// Two-flop reset synchronizer, both edges synchronous
module sch_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Assertion is synchronized as well as release, so every register that uses the
  // output enters and leaves reset on the same edge.
  logic first_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= reset_in_n;
    reset_out_n   <= first_stage_n;
  end

endmodule
