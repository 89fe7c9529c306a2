// March C- memory BIST over all 16 SRAMs in parallel
//
// The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0)
// with all-zeros and all-ones words, one access per cycle, the same access to every SRAM.
// Each read is checked against its expected word in the next cycle and any mismatch is
// kept per SRAM. A run starts on a rising edge of bist_start while the scheduler is in
// reset and the engine is idle, and bist_done and bist_fail come one cycle after the last
// read.
module sch_bist
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scheduler_reset_n,
  input  logic                          bist_start,

  // to every SRAM wrapper
  output logic                          running,
  output logic                          ram_ce,
  output logic                          ram_we,
  output logic [7:0]                    ram_addr,
  output logic                          ram_data,
  input  logic [2*TILES-1:0][31:0]      ram_rdata,

  output logic                          bist_done,
  output logic                          bist_fail
);

  localparam int ELEMENTS = 6;

  logic                 start_sample;
  logic                 start_last;
  logic                 start;
  logic                 finishing;

  // current access
  logic [2:0]           element;
  logic                 second;
  logic [2:0]           next_element;
  logic                 next_second;
  logic [7:0]           next_addr;
  logic                 last;
  logic                 next_we;
  logic                 next_data;

  // read checks
  logic                 check;
  logic                 expected;
  logic [2*TILES-1:0]   mismatch;
  logic [2*TILES-1:0]   sram_error;

  // Elements 1 to 4 read, then write, at each address. Elements 3 and 4 count down.
  function automatic logic paired(input logic [2:0] index);
    return index >= 3'd1 && index <= 3'd4;
  endfunction

  function automatic logic descending(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  // The data bit is what a read expects or a write stores. Elements 1 and 3 read 0 and
  // write 1, elements 2 and 4 do the reverse, and elements 0 and 5 use 0.
  function automatic logic writes(input logic [2:0] index, input logic op);
    return index == 3'd0 || (paired(index) && op);
  endfunction

  function automatic logic word(input logic [2:0] index, input logic op);
    if (index == 3'd1 || index == 3'd3) begin
      return op;
    end
    if (index == 3'd2 || index == 3'd4) begin
      return !op;
    end
    return 1'b0;
  endfunction

  // start on a rising edge of the pin
  always_ff @(posedge clk) begin
    start_sample <= bist_start;
    start_last <= start_sample;
  end

  assign start = start_sample && !start_last && !scheduler_reset_n && !running && !finishing;

  // sequence
  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_addr = ram_addr;
    last = 1'b0;
    if (paired(element) && !second) begin
      next_second = 1'b1;
    end else if (ram_addr == (descending(element) ? 8'd0 : 8'd255)) begin
      last = element == 3'(ELEMENTS - 1);
      next_element = element + 3'd1;
      next_addr = descending(next_element) ? 8'd255 : 8'd0;
    end else if (descending(element)) begin
      next_addr = ram_addr - 8'd1;
    end else begin
      next_addr = ram_addr + 8'd1;
    end
    next_we = writes(next_element, next_second);
    next_data = word(next_element, next_second);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      check <= 1'b0;
    end else begin
      running <= start || (running && !last);
      finishing <= running && last;
      check <= running && !ram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      second <= 1'b0;
      ram_addr <= 8'd0;
      ram_we <= 1'b1;
      ram_data <= 1'b0;
    end else if (running) begin
      element <= next_element;
      second <= next_second;
      ram_addr <= next_addr;
      ram_we <= next_we;
      ram_data <= next_data;
    end
  end

  assign ram_ce = running;

  // read checks
  always_ff @(posedge clk) begin
    expected <= ram_data;
  end

  always_comb begin
    for (int s = 0; s < 2*TILES; s++) begin
      mismatch[s] = check && ram_rdata[s] != {32{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      sram_error <= '0;
    end else begin
      sram_error <= sram_error | mismatch;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (finishing) begin
      bist_done <= 1'b1;
      bist_fail <= |(sram_error | mismatch);
    end
  end

endmodule
