// Desna-SCH sizes shared by the tile and the top
package sch_pkg;

  localparam int PORTS = 32;
  localparam int TILES = 8;
  localparam int TILE_INPUTS = 4;
  localparam int CLASSES = 4;
  localparam int SLOT_CYCLES = 16;

  // tag and word layout
  localparam int TAG_WIDTH = 10;
  localparam int INCREMENT_WIDTH = TAG_WIDTH - 1;
  localparam int QUANTUM_WIDTH = 4;
  localparam int CREDIT_WIDTH = 4;
  localparam int COUNT_WIDTH = 10;
  localparam int QUANTUM_LSB = INCREMENT_WIDTH;
  localparam int CREDIT_LSB = QUANTUM_LSB + QUANTUM_WIDTH;
  localparam int COUNT_LSB = CREDIT_LSB + CREDIT_WIDTH;

  // backlog state of a class queue
  localparam logic [1:0] BACKLOG_EMPTY = 2'd0;
  localparam logic [1:0] BACKLOG_ONE = 2'd1;
  localparam logic [1:0] BACKLOG_MANY = 2'd2;

  // register groups of an input row
  localparam int GROUP_VOQS = 8;

  // tie-break rank and request key
  localparam int RANK_WIDTH = 5;
  localparam int REQUEST_WIDTH = TAG_WIDTH + RANK_WIDTH;

  // Keys are serial numbers: a comes before b when a - b, taken modulo 2^W, is more
  // than 2^(W-1), and at a difference of 0 or exactly 2^(W-1) by tie. Beyond half the
  // range this order is not transitive, so every tree applies it in a fixed shape. The
  // tie enters as a borrow where the top bits agree and as its inverse where they
  // differ, which moves the half-range case onto the tie as well.
  function automatic logic comes_first(
    input logic [TAG_WIDTH-1:0] a,
    input logic [TAG_WIDTH-1:0] b,
    input logic                 tie
  );
    logic                 low_tie;
    logic [TAG_WIDTH-1:0] difference;
    low_tie = tie ^ (a[TAG_WIDTH-1] != b[TAG_WIDTH-1]);
    difference = a - b - TAG_WIDTH'(low_tie);
    return difference[TAG_WIDTH-1];
  endfunction

  // configuration bus
  localparam int CFG_ADDR_WIDTH = 14;
  localparam int CFG_DATA_WIDTH = 16;

  // reset defaults written by the initialization sweep
  localparam int DEFAULT_QUANTUM = 1;
  localparam int DEFAULT_INCREMENT = 32;

endpackage
