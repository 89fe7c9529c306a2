// Four-state reset check: no control output of the top is unknown once reset has acted
module desna_sch_reset_tb;

  import sch_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         hresetn;
  logic [31:0]  arr_valid;
  logic [159:0] arr_output;
  logic [63:0]  arr_class;
  logic         slot_sync;
  logic [31:0]  gnt_valid;
  logic [159:0] gnt_output;
  logic [63:0]  gnt_class;
  logic [31:0]  xbar_valid;
  logic [159:0] xbar_input;
  logic         xbar_load;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic         hready;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  desna_sch dut (.*);

  // control outputs that must be known
  logic [99:0] control;
  assign control = {slot_sync, gnt_valid, xbar_valid, xbar_load, hreadyout, hresp, bist_done, bist_fail};

  initial begin
    clk = 0;
    forever #0.5555 clk = ~clk;
  end

  int cycles_checked;
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    arr_valid = '0;
    arr_output = '0;
    arr_class = '0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hready = 1;
    hwdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bist_start = 0;

    // Resets are asserted from the first cycle, away from the clock edge.
    rst_n = skip_reset;
    hresetn = skip_reset;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1;
    hresetn = 1;

    // From here every control output must be 0 or 1, through the sweep and the first slots.
    cycles_checked = 0;
    repeat (400) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        $display("BENCH FAIL");
        $error("control output unknown %0d cycles after reset release: %b", cycles_checked, control);
        $finish;
      end
      cycles_checked++;
    end

    $display("checked %0d cycles, no control output unknown", cycles_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
