// Arrival capture in phase 0, held for the tiles in phase 1
module sch_arrival_capture
  import sch_pkg::*;
(
  input  logic                 clk,
  input  logic                 capture,

  // north pins
  input  logic [PORTS-1:0]     arr_valid,
  input  logic [PORTS*5-1:0]   arr_output,
  input  logic [PORTS*2-1:0]   arr_class,

  // to the tiles
  output logic [PORTS-1:0]     arrival_valid,
  output logic [PORTS*5-1:0]   arrival_output,
  output logic [PORTS*2-1:0]   arrival_class,
  output logic [TILES-1:0]     tile_arrival
);

  always_ff @(posedge clk) begin
    arrival_valid <= capture ? arr_valid : '0;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      arrival_output <= arr_output;
      arrival_class <= arr_class;
    end
  end

  // per-tile flags for the clock gates
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_arrival[t] = |arrival_valid[t*TILE_INPUTS +: TILE_INPUTS];
    end
  end

endmodule
