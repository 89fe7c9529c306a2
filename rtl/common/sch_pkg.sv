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

  // configuration bus
  localparam int CFG_ADDR_WIDTH = 14;
  localparam int CFG_DATA_WIDTH = 16;

  // reset defaults written by the initialization sweep
  localparam int DEFAULT_QUANTUM = 1;
  localparam int DEFAULT_INCREMENT = 32;

endpackage
