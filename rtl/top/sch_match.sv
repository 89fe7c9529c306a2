// Per-output reductions over the eight tiles, the matched-output mask and the settings
//
// Each output takes the smallest {key, rank} among the tiles' requests. Pair and quad
// nodes run in the cycle after the tiles' request registers and are registered at the
// quads. The root compares the two quads in the next cycle, drops the output if an earlier
// iteration matched it, and turns the rank back into an input number for the winner
// registers. Accepts from the tiles set the mask and record the winner as the output's
// crossbar setting, and the mask clears with the result load in phase 2. The smallest
// root key of the first iteration, which every backlogged VOQ joins, gives the step of
// the virtual time. We find it over groups of four outputs in the root cycle and over
// the eight groups in the next, to keep each cycle to a few compares. Every tile reads
// the step from a copy of its own, loaded from the same next value as ours.
module sch_match
  import sch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  ready,
  input  logic [4:0]                            slot_pointer,
  input  logic                                  root_phase,
  input  logic                                  accept_phase,
  input  logic                                  result_phase,
  input  logic                                  step_phase,

  // requests from the tiles
  input  logic [TILES-1:0][PORTS-1:0]           req_valid,
  input  logic [TILES-1:0][PORTS*TAG_WIDTH-1:0] req_key,
  input  logic [TILES-1:0][PORTS*RANK_WIDTH-1:0] req_rank,

  // winners to the tiles
  output logic [PORTS-1:0]                      win_valid,
  output logic [PORTS*5-1:0]                    win_input,

  // accepts from the tiles
  input  logic [TILES-1:0][PORTS-1:0]           acc_valid,

  // matched outputs and their inputs
  output logic [PORTS-1:0]                      matched,
  output logic [PORTS*5-1:0]                    setting,

  // step of the virtual time, one copy a tile
  output logic [TILES-1:0][TAG_WIDTH-1:0]       tile_slot_step
);

  localparam int GROUPS = PORTS / 4;

  typedef struct packed {
    logic                     valid;
    logic [REQUEST_WIDTH-1:0] value;
  } request_t;

  // The rank makes every value of one output distinct, so the order of a tie does not
  // arise.
  function automatic request_t smaller(request_t a, request_t b);
    if (b.valid && (!a.valid || b.value < a.value)) begin
      return b;
    end
    return a;
  endfunction

  function automatic logic [TAG_WIDTH-1:0] lower(logic [TAG_WIDTH-1:0] a, logic [TAG_WIDTH-1:0] b);
    return b < a ? b : a;
  endfunction

  // An output without requests enters the key minimum as all ones.
  logic [PORTS-1:0][TAG_WIDTH-1:0]  root_key;
  logic [PORTS-1:0]                 root_valid;
  logic [GROUPS-1:0][TAG_WIDTH-1:0] group_key_next;
  logic [GROUPS-1:0][TAG_WIDTH-1:0] group_key;
  logic                             requested;
  logic [TAG_WIDTH-1:0]             smallest;
  logic [TAG_WIDTH-1:0]             step_next;
  logic [TAG_WIDTH-1:0]             slot_step;

  for (genvar j = 0; j < PORTS; j++) begin : g_output
    request_t         leaf [TILES];
    request_t         pair [TILES/2];
    request_t         quad_next [2];
    request_t         quad [2];
    request_t         root;
    logic [4:0]       winner;
    logic             win_next;
    logic [TILES-1:0] accepted_by;
    logic             accepted;
    logic             win_valid_q;
    logic [4:0]       win_input_q;
    logic             matched_q;
    logic [4:0]       setting_q;

    // pair and quad nodes
    always_comb begin
      for (int t = 0; t < TILES; t++) begin
        leaf[t].valid = req_valid[t][j];
        leaf[t].value = {req_key[t][j*TAG_WIDTH +: TAG_WIDTH], req_rank[t][j*RANK_WIDTH +: RANK_WIDTH]};
      end
      for (int p = 0; p < TILES/2; p++) begin
        pair[p] = smaller(leaf[2*p], leaf[2*p+1]);
      end
      quad_next[0] = smaller(pair[0], pair[1]);
      quad_next[1] = smaller(pair[2], pair[3]);
    end

    always_ff @(posedge clk) begin
      quad <= quad_next;
    end

    // root and winner
    assign root = smaller(quad[0], quad[1]);
    assign winner = root.value[RANK_WIDTH-1:0] ^ (slot_pointer + 5'(j));
    assign win_next = root_phase && root.valid && !matched_q;
    assign root_valid[j] = root.valid;
    assign root_key[j] = root.value[REQUEST_WIDTH-1 -: TAG_WIDTH] | {TAG_WIDTH{!root.valid}};

    always_ff @(posedge clk) begin
      win_valid_q <= win_next;
      if (win_next) begin
        win_input_q <= winner;
      end
    end

    // mask and setting
    always_comb begin
      for (int t = 0; t < TILES; t++) begin
        accepted_by[t] = acc_valid[t][j];
      end
    end

    assign accepted = accept_phase && (|accepted_by);

    always_ff @(posedge clk) begin
      if (!ready || result_phase) begin
        matched_q <= 1'b0;
      end else if (accepted) begin
        matched_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (accepted) begin
        setting_q <= win_input_q;
      end
    end

    assign win_valid[j] = win_valid_q;
    assign win_input[j*5 +: 5] = win_input_q;
    assign matched[j] = matched_q;
    assign setting[j*5 +: 5] = setting_q;

    // Only the winner's input can accept, and only an output that is still open.
    assert property (@(posedge clk) disable iff (!ready) accept_phase |-> $onehot0(accepted_by));
    assert property (@(posedge clk) disable iff (!ready) accepted |-> !matched_q && $past(win_valid[j], 2));
  end

  // smallest key, groups of four outputs in the root cycle
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_key_next[g] = lower(lower(root_key[4*g], root_key[4*g+1]),
                                lower(root_key[4*g+2], root_key[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    group_key <= group_key_next;
    requested <= |root_valid;
  end

  // the eight groups in the next cycle, as a tree of three levels
  always_comb begin
    smallest = lower(lower(lower(group_key[0], group_key[1]), lower(group_key[2], group_key[3])),
                     lower(lower(group_key[4], group_key[5]), lower(group_key[6], group_key[7])));
  end

  // Step max(1, m), with m taken as 0 when nothing was requested.
  always_comb begin
    if (!ready) begin
      step_next = TAG_WIDTH'(1);
    end else if (step_phase) begin
      step_next = (requested && smallest != '0) ? smallest : TAG_WIDTH'(1);
    end else begin
      step_next = slot_step;
    end
  end

  always_ff @(posedge clk) begin
    slot_step <= step_next;
  end

  // tile copies
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_slot_step[t] <= step_next;
    end
  end

endmodule
