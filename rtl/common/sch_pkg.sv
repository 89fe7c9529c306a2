// Desna-SCH sizes shared by the tile and the top
package sch_pkg;

  localparam int PORTS = 32;
  localparam int TILES = 8;
  localparam int TILE_INPUTS = 4;
  localparam int CLASSES = 4;
  localparam int SLOT_CYCLES = 16;

  // tag and word layout
  localparam int TAG_WIDTH = 14;
  localparam int INCREMENT_WIDTH = 9;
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

  // Bins of 256 leads, by the upper six bits of a lead, for gap closing
  localparam int BIN_WIDTH = 6;
  localparam int BINS = 1 << BIN_WIDTH;
  localparam int BIN_LSB = TAG_WIDTH - BIN_WIDTH;

  // Keys are plain numbers: a comes before b when it is smaller, or equal with the tie
  // set. The tie enters as the lowest bit of one compare, which synthesis builds smaller
  // and faster than a separate compare and equality.
  function automatic logic comes_first(
    input logic [TAG_WIDTH-1:0] a,
    input logic [TAG_WIDTH-1:0] b,
    input logic                 tie
  );
    return {a, 1'b0} < {b, tie};
  endfunction

  // Lead after the tag commit, from the lead or pending update B: B less the step, and
  // less the drop of whole bins where B lies at or above the closed gap, held at 0. A
  // drop is never larger than the bins below the gap, so only the step can take the
  // lead below 0.
  function automatic logic [TAG_WIDTH-1:0] committed_lead(
    input logic [TAG_WIDTH-1:0] base,
    input logic [TAG_WIDTH-1:0] step,
    input logic [BIN_WIDTH-1:0] close_bin,
    input logic [BIN_WIDTH-1:0] close_drop
  );
    logic [BIN_WIDTH-1:0] base_bin;
    logic [BIN_WIDTH-1:0] drop;
    logic [TAG_WIDTH:0]   difference;
    base_bin = base[TAG_WIDTH-1:BIN_LSB];
    drop = (base_bin >= close_bin) ? close_drop : '0;
    difference = {1'b0, base_bin - drop, base[BIN_LSB-1:0]} - {1'b0, step};
    return difference[TAG_WIDTH] ? '0 : difference[TAG_WIDTH-1:0];
  endfunction

  // configuration bus
  localparam int CFG_ADDR_WIDTH = 14;
  localparam int CFG_DATA_WIDTH = 16;

  // reset defaults written by the initialization sweep
  localparam int DEFAULT_QUANTUM = 1;
  localparam int DEFAULT_INCREMENT = 32;

endpackage
