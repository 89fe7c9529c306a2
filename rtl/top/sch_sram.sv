// Class-queue SRAM of one tile, with the BIST port in front of it
module sch_sram (
  input  logic        clk,
  input  logic        bist_select,

  // tile port
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,

  // BIST port, one data bit for the whole word
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,

  output logic [31:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;

  assign ram_ce = bist_select ? bist_ce : func_ce;
  assign ram_we = bist_select ? bist_we : func_we;
  assign ram_addr = bist_select ? bist_addr : func_addr;
  assign ram_wdata = bist_select ? {32{bist_data}} : func_wdata;

  fakeram7_256x32 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

endmodule
