// Desna-SCH top: eight tiles, 16 SRAMs, reductions, grants, AHB-Lite and BIST
module desna_sch
  import sch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hresetn,

  // arrivals from ingress
  input  logic [31:0]       arr_valid,
  input  logic [159:0]      arr_output,
  input  logic [63:0]       arr_class,
  output logic              slot_sync,

  // grants to ingress
  output logic [31:0]       gnt_valid,
  output logic [159:0]      gnt_output,
  output logic [63:0]       gnt_class,

  // crossbar settings to the datapath
  output logic [31:0]       xbar_valid,
  output logic [159:0]      xbar_input,
  output logic              xbar_load,

  // AHB-Lite slave
  input  logic              hsel,
  input  logic [31:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic              hmastlock,
  input  logic              hready,
  input  logic [31:0]       hwdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // test
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [17:0]       scan_in,
  output logic [17:0]       scan_out,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail
);

endmodule
