// March C- memory BIST over all 16 SRAMs in parallel
//
// The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0)
// with all-zeros and all-ones words, one access per cycle, the same access to every SRAM.
// The engine sits at the west end, and each tile's SRAM pair takes the access from a
// register stage of its own, checks its reads next to the SRAMs in the following cycle and
// keeps a sticky fail bit. A run starts on a rising edge of bist_start while the scheduler
// is in reset and the engine is idle. bist_done and bist_fail come four cycles after the
// last read, once every pair's fail bit has passed its gather register.
module sch_bist
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scheduler_reset_n,
  input  logic                          bist_start,

  output logic                          running,

  // to the SRAM wrappers, one stage a tile, select and chip enable in one bit
  output logic [TILES-1:0]              pair_select,
  output logic [TILES-1:0]              pair_we,
  output logic [TILES-1:0][7:0]         pair_addr,
  output logic [TILES-1:0]              pair_data,
  input  logic [2*TILES-1:0][31:0]      ram_rdata,

  output logic                          bist_done,
  output logic                          bist_fail
);

  localparam int ELEMENTS = 6;

  // cycles from the last access to the gathered fail bits: the pair stage, the check and
  // the sticky bit
  localparam int RETURN_CYCLES = 3;

  logic                     start_sample;
  logic                     start_last;
  logic                     start;
  logic [RETURN_CYCLES:0]   finishing;
  logic                     clear;

  // current access
  logic [2:0]           element;
  logic                 second;
  logic [2:0]           next_element;
  logic                 next_second;
  logic [7:0]           next_addr;
  logic                 last;
  logic                 next_we;
  logic                 next_data;
  logic                 ram_we;
  logic [7:0]           ram_addr;
  logic                 ram_data;

  // pair stages and checks
  logic [TILES-1:0]     pair_clear;
  logic [TILES-1:0]     check;
  logic [TILES-1:0]     expected;
  logic [TILES-1:0]     mismatch;
  logic [TILES-1:0]     pair_fail;
  logic [TILES-1:0]     gathered;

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

  assign start = start_sample && !start_last && !scheduler_reset_n && !running && finishing == '0;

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
      finishing <= '0;
      clear <= 1'b0;
    end else begin
      running <= start || (running && !last);
      finishing <= {finishing[RETURN_CYCLES-1:0], running && last};
      clear <= start;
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

  // Pair stages. These registers have no reset: they follow the engine's, and the fail bits
  // are cleared by the first access of each run.
  always_ff @(posedge clk) begin
    for (int p = 0; p < TILES; p++) begin
      pair_select[p] <= running;
      pair_clear[p] <= clear;
      pair_we[p] <= ram_we;
      pair_addr[p] <= ram_addr;
      pair_data[p] <= ram_data;
    end
  end

  // read checks next to the SRAMs
  always_ff @(posedge clk) begin
    for (int p = 0; p < TILES; p++) begin
      check[p] <= pair_select[p] && !pair_we[p];
      expected[p] <= pair_data[p];
    end
  end

  always_comb begin
    for (int p = 0; p < TILES; p++) begin
      mismatch[p] = check[p] && (ram_rdata[2*p] != {32{expected[p]}} || ram_rdata[2*p+1] != {32{expected[p]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < TILES; p++) begin
      if (pair_clear[p]) begin
        pair_fail[p] <= 1'b0;
      end else if (mismatch[p]) begin
        pair_fail[p] <= 1'b1;
      end
    end
  end

  // gather stage
  always_ff @(posedge clk) begin
    gathered <= pair_fail;
  end

  // results
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (finishing[RETURN_CYCLES]) begin
      bist_done <= 1'b1;
      bist_fail <= |gathered;
    end
  end

endmodule
