// Testbench of desna_sch with a window of steady operation for the activity dump
module power_bench (
  output logic window
);

  timeunit 1ns;
  timeprecision 1ps;

  desna_sch_tb bench ();

  int first_slot = -1;
  int slots = 0;

  initial begin
    window = 1'b0;
    if (!$value$plusargs("window_first=%d", first_slot) || !$value$plusargs("window_slots=%d", slots) || slots <= 0)
      $fatal(1, "power window needs +window_first=N and +window_slots=N");
  end

  // The window opens and closes on a rising clock edge, so that it spans exactly
  // slots x 16 cycles.
  always @(posedge bench.clk)
    window <= bench.running && bench.now_slot >= first_slot && bench.now_slot < first_slot + slots;

endmodule
