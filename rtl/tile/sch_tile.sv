// Scheduling tile: four inputs, their 128 VOQs and two SRAM ports
module sch_tile
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2:0]                          tile_id,

  // slot timing from the top
  input  logic [3:0]                          slot_phase,
  input  logic [4:0]                          slot_pointer,

  // arrivals of this tile's four inputs
  input  logic [TILE_INPUTS-1:0]              arr_valid,
  input  logic [TILE_INPUTS*5-1:0]            arr_output,
  input  logic [TILE_INPUTS*2-1:0]            arr_class,

  // local minimum per output (0 to 15 north, 16 to 31 south)
  output logic [PORTS-1:0]                    req_valid,
  output logic [PORTS*TAG_WIDTH-1:0]          req_key,
  output logic [PORTS*RANK_WIDTH-1:0]         req_rank,

  // winner per output from the reductions
  input  logic [PORTS-1:0]                    win_valid,
  input  logic [PORTS*5-1:0]                  win_input,

  // outputs accepted by this tile's inputs
  output logic [PORTS-1:0]                    acc_valid,

  // grants of this tile's inputs
  output logic [TILE_INPUTS-1:0]              gnt_valid,
  output logic [TILE_INPUTS*5-1:0]            gnt_output,
  output logic [TILE_INPUTS*2-1:0]            gnt_class,

  // SRAM of inputs 0 and 1
  output logic                                mem0_ce,
  output logic                                mem0_we,
  output logic [7:0]                          mem0_addr,
  output logic [31:0]                         mem0_wdata,
  input  logic [31:0]                         mem0_rdata,

  // SRAM of inputs 2 and 3
  output logic                                mem1_ce,
  output logic                                mem1_we,
  output logic [7:0]                          mem1_addr,
  output logic [31:0]                         mem1_wdata,
  input  logic [31:0]                         mem1_rdata,

  // configuration bus
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]           cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]           cfg_wdata,
  output logic                                cfg_done,
  output logic [CFG_DATA_WIDTH-1:0]           cfg_rdata,
  output logic                                cfg_busy,

  // status
  output logic                                tile_busy,
  output logic                                tile_ready,
  output logic                                tile_overflow,

  // test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out
);

endmodule
