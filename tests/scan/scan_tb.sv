// Scan shift testbench: load, capture and unload of every chain at once
module scan_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 64;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  bit load_bits   [CHAINS][CYCLES];
  bit unload_bits [CHAINS][CYCLES];
  bit seen        [CHAINS][CYCLES];
  bit start_bits  [CHAINS][CYCLES];
  int load_errors   [CHAINS];
  int unload_errors [CHAINS];
  int first_error   [CHAINS];

  // xorshift64, one stream per chain and phase
  function automatic void fill(ref bit bits [CHAINS][CYCLES], input longint seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      longint unsigned state = 64'h9e37_79b9_7f4a_7c15 * (chain + 1) ^ seed;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        bits[chain][cycle] = state[0];
      end
    end
  endfunction

  // Drives bit k of every chain ahead of the k-th rising edge and samples the outputs
  // there, so bit k leaves a chain of n flops before edge k + n.
  task automatic shift(ref bit bits [CHAINS][CYCLES], ref int errors [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = bits[chain][cycle];
        if (cycle >= LENGTH[chain]
            && seen[chain][cycle] != (bits[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
      end
    end
  endtask

  function automatic string first_text(int chain);
    return first_error[chain] < 0 ? "" : $sformatf(" from cycle %0d on", first_error[chain]);
  endfunction

  initial begin
    int file;
    string capture_path;
    longint seed = 1;
    bit failed = 0;

    void'($value$plusargs("pattern=%d", seed));
    if (!$value$plusargs("capture=%s", capture_path)) capture_path = "capture.txt";
    fill(load_bits, seed);
    fill(unload_bits, ~seed);

    // load
    shift(load_bits, load_errors);
    start_bits = seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("load   chain %0d length %0d: %s, %0d of %0d bits wrong%s",
               chain, LENGTH[chain], load_errors[chain] == 0 ? "PASS" : "FAIL",
               load_errors[chain], CYCLES - LENGTH[chain], first_text(chain));
      failed |= load_errors[chain] != 0;
    end

    // Capture. The enable returns a quarter period after the edge, ahead of the first
    // unload sample, so that no shift edge comes between capture and unload.
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    #(PERIOD / 4) scan_en = 1'b1;

    // unload, with a second pattern behind the captured bits
    shift(unload_bits, unload_errors);
    file = $fopen(capture_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int changed = 0;
      for (int cycle = 0; cycle < LENGTH[chain]; cycle++)
        changed += int'(seen[chain][cycle]
                        != (load_bits[chain][CYCLES - LENGTH[chain] + cycle] ^ INVERT[chain]));
      $display("unload chain %0d length %0d: %s, %0d of %0d bits wrong%s, %0d changed by the capture",
               chain, LENGTH[chain], unload_errors[chain] == 0 ? "PASS" : "FAIL",
               unload_errors[chain], CYCLES - LENGTH[chain], first_text(chain), changed);
      failed |= unload_errors[chain] != 0;

      // captured bits, then the start state that the load pushed out
      $fwrite(file, "%0d ", chain);
      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) $fwrite(file, "%0d", seen[chain][cycle]);
      $fwrite(file, " ");
      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) $fwrite(file, "%0d", start_bits[chain][cycle]);
      $fwrite(file, "\n");
    end
    $fclose(file);

    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
