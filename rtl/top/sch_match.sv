// Per-output reductions over the eight tiles, the matched-output mask, the settings and
// the closing of gaps between the leads
//
// Each output takes the smallest {key, rank} among the tiles' requests over a binary tree
// of the tiles in order: pairs, quads and the root. The quad nodes over tiles 0 to 3 and
// 4 to 7 run in the cycle after the tiles' request registers, each in one level of
// compares, and are registered. The root compares the two quads in the next cycle, drops
// the output if an earlier iteration matched it, and turns the rank back into an input
// number for the winner registers. Accepts from the tiles set the mask and record the
// winner as the output's crossbar setting, and the mask clears with the result load in
// phase 2. The smallest root key of the first iteration, which every backlogged VOQ
// joins, taken as a plain number, gives the step of the virtual time. We register the
// root keys, find the smallest over groups of four outputs in the next cycle and over the
// eight groups in the one after, so that the root cycle holds only the root's own
// compare. Every tile reads the step from a copy of its own, loaded from the same next
// value as ours. Nodes, winners, mask and root keys sit behind four clock gates that open
// in their phases while a tile is busy, and during the scheduler reset.
//
// The tiles' bin maps are complete from phase 11. We OR the west and east four in
// phase 11, join the halves in phase 12, find the gap in phase 13 and load every tile's
// copy of the closing in phase 14, in time for the commit in phase 1. Each of these
// stages has a gate of its own.
module sch_match
  import sch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  test_mode,
  input  logic                                  reset_window,
  input  logic                                  ready,
  input  logic [4:0]                            slot_pointer,
  input  logic                                  root_phase,
  input  logic                                  accept_phase,
  input  logic                                  result_phase,
  input  logic                                  step_phase,

  // gate windows
  input  logic                                  tiles_busy,
  input  logic                                  node_window,
  input  logic                                  winner_window,
  input  logic                                  key_phase,
  input  logic                                  key_window,
  input  logic                                  map_phase,
  input  logic                                  merge_phase,
  input  logic                                  gap_phase,
  input  logic                                  close_phase,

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
  output logic [TILES-1:0][TAG_WIDTH-1:0]       tile_slot_step,

  // bin maps from the tiles, and the closing, one copy a tile
  input  logic [TILES-1:0][BINS-1:0]            tile_bin_map,
  output logic [TILES-1:0][BIN_WIDTH-1:0]       tile_slot_close_bin,
  output logic [TILES-1:0][BIN_WIDTH-1:0]       tile_slot_close_drop
);

  localparam int GROUPS = PORTS / 4;

  typedef struct packed {
    logic                  valid;
    logic [TAG_WIDTH-1:0]  key;
    logic [RANK_WIDTH-1:0] rank;
  } request_t;

  // The rank makes every request of one output distinct, so equal keys always resolve.
  function automatic logic right_wins(request_t left, request_t right);
    return right.valid && (!left.valid || {right.key, right.rank} < {left.key, left.rank});
  endfunction

  function automatic request_t node(request_t left, request_t right);
    return right_wins(left, right) ? right : left;
  endfunction

  function automatic logic [TAG_WIDTH-1:0] lower(logic [TAG_WIDTH-1:0] a, logic [TAG_WIDTH-1:0] b);
    return b < a ? b : a;
  endfunction

  // Lowest set bit of a bin vector, 0 for none. It is written as groups of eight, since
  // synthesis builds a plain loop as one chain through all 64 bits.
  function automatic logic [BIN_WIDTH-1:0] lowest_set(logic [BINS-1:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g+b]) group_index[g] = 3'(b);
      end
      if (group_any[g]) group = 3'(g);
    end
    return {group, group_index[group]};
  endfunction

  // An output without requests enters the key minimum as all ones.
  logic [PORTS-1:0][TAG_WIDTH-1:0]  root_key;
  logic [PORTS-1:0]                 root_valid;
  logic [PORTS-1:0][TAG_WIDTH-1:0]  root_key_q;
  logic                             root_requested;
  logic [GROUPS-1:0][TAG_WIDTH-1:0] group_key_next;
  logic [GROUPS-1:0][TAG_WIDTH-1:0] group_key;
  logic                             requested;
  logic [TAG_WIDTH-1:0]             smallest;
  logic                             smallest_zero;
  logic [TAG_WIDTH-1:0]             step_next;
  logic [TAG_WIDTH-1:0]             slot_step;

  // clock gates
  logic                             node_enable;
  logic                             winner_enable;
  logic                             mask_enable;
  logic                             key_enable;
  logic                             node_clk;
  logic                             winner_clk;
  logic                             mask_clk;
  logic                             key_clk;
  logic                             copy_enable;
  logic                             copy_clk;
  logic                             map_enable;
  logic                             merge_enable;
  logic                             gap_enable;
  logic                             close_enable;
  logic                             map_clk;
  logic                             merge_clk;
  logic                             gap_clk;
  logic                             close_clk;

  // gap closing
  logic [1:0][BINS-1:0]             half_map_next;
  logic [1:0][BINS-1:0]             half_map;
  logic                             half_valid_next;
  logic                             half_valid;
  logic [BINS-1:0]                  joined_map_next;
  logic [BINS-1:0]                  joined_map;
  logic                             joined_valid_next;
  logic                             joined_valid;
  logic [BINS-1:0]                  searched_map;
  logic [BINS-2:0]                  empty_pair;
  logic [BINS-1:0]                  gap_end;
  logic                             found_next;
  logic [BIN_WIDTH-1:0]             low_next;
  logic [BIN_WIDTH-1:0]             bin_next;
  logic                             gap_found;
  logic [BIN_WIDTH-1:0]             gap_low;
  logic [BIN_WIDTH-1:0]             gap_bin;
  logic                             copy_closing;
  logic [BIN_WIDTH-1:0]             copy_bin_next;
  logic [BIN_WIDTH-1:0]             copy_drop_next;
  logic                             closing_held;

  // The checks start once ready has been low for four cycles in a row: the state is
  // arbitrary until a reset has acted, and a register that drives the reset
  // may start low by chance for a cycle or two.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (ready) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!ready && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  // Gates. Without a busy tile nothing can request or accept, so the phases count only
  // while one is busy. The mask and the step also reset while ready is low, which the
  // reset window covers.
  always_comb begin
    node_enable = reset_window || tiles_busy && node_window;
    winner_enable = reset_window || tiles_busy && winner_window;
    mask_enable = reset_window || tiles_busy && (accept_phase || result_phase);
    key_enable = reset_window || tiles_busy && key_window;
  end

  sch_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_enable),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  sch_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (winner_enable),
    .test_enable (test_mode),
    .gated_clk   (winner_clk)
  );

  sch_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (test_mode),
    .gated_clk   (mask_clk)
  );

  sch_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_enable),
    .test_enable (test_mode),
    .gated_clk   (key_clk)
  );

  for (genvar j = 0; j < PORTS; j++) begin : g_output
    request_t         leaf [TILES];
    logic [1:0][1:0]  pair_right;
    logic [1:0][3:0]  cross_right;
    logic [1:0][3:0]  taken;
    request_t         tree [2];
    request_t         quad_next [2];
    request_t         quad [2];
    request_t         root;
    logic [4:0]       winner;
    logic             win_next;
    logic [4:0]       win_input_next;
    logic [TILES-1:0] accepted_by;
    logic             accepted;
    logic             matched_next;
    logic [4:0]       setting_next;
    logic             win_valid_q;
    logic [4:0]       win_input_q;
    logic             matched_q;
    logic [4:0]       setting_q;

    // Quad nodes. The tiles of a quad lie up to half the strip apart, so a tree of two
    // compare levels with the wires between them missed the cycle. We compare the leaf
    // pairs 0-1 and 2-3, and every leaf of the first pair with every leaf of the second,
    // all at once, and take each leaf from these six results exactly as the tree's two
    // levels would. A quad without a valid leaf is all zeros, so the nodes hold between
    // the request phases.
    always_comb begin
      for (int t = 0; t < TILES; t++) begin
        leaf[t].valid = req_valid[t][j];
        leaf[t].key = req_key[t][j*TAG_WIDTH +: TAG_WIDTH];
        leaf[t].rank = req_rank[t][j*RANK_WIDTH +: RANK_WIDTH];
      end
      for (int q = 0; q < 2; q++) begin
        for (int n = 0; n < 2; n++) begin
          pair_right[q][n] = right_wins(leaf[4*q+2*n], leaf[4*q+2*n+1]);
        end
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            cross_right[q][2*a+b] = right_wins(leaf[4*q+a], leaf[4*q+2+b]);
          end
        end
        taken[q][0] = !pair_right[q][0] && (pair_right[q][1] ? !cross_right[q][1] : !cross_right[q][0]);
        taken[q][1] = pair_right[q][0] && (pair_right[q][1] ? !cross_right[q][3] : !cross_right[q][2]);
        taken[q][2] = !pair_right[q][1] && (pair_right[q][0] ? cross_right[q][2] : cross_right[q][0]);
        taken[q][3] = pair_right[q][1] && (pair_right[q][0] ? cross_right[q][3] : cross_right[q][1]);
        quad_next[q] = '0;
        for (int a = 0; a < 4; a++) begin
          if (taken[q][a] && leaf[4*q+a].valid) quad_next[q] |= leaf[4*q+a];
        end
      end
    end

    always_ff @(posedge node_clk) begin
      quad <= quad_next;
    end

    // Root and winner. Only the first iteration's root keys reach the step, so the key
    // registers see all ones in every other cycle and hold outside phases 4 to 6.
    assign root = node(quad[0], quad[1]);
    assign winner = root.rank ^ (slot_pointer + 5'(j));
    assign win_next = root_phase && root.valid && !matched_q;
    assign win_input_next = win_next ? winner : win_input_q;
    assign root_valid[j] = key_phase && root.valid;
    assign root_key[j] = root.key | {TAG_WIDTH{!root_valid[j]}};

    always_ff @(posedge winner_clk) begin
      win_valid_q <= win_next;
      win_input_q <= win_input_next;
    end

    // mask and setting
    always_comb begin
      for (int t = 0; t < TILES; t++) begin
        accepted_by[t] = acc_valid[t][j];
      end
    end

    assign accepted = accept_phase && (|accepted_by);
    assign matched_next = ready && !result_phase && (accepted || matched_q);
    assign setting_next = accepted ? win_input_q : setting_q;

    always_ff @(posedge mask_clk) begin
      matched_q <= matched_next;
      setting_q <= setting_next;
    end

    assign win_valid[j] = win_valid_q;
    assign win_input[j*5 +: 5] = win_input_q;
    assign matched[j] = matched_q;
    assign setting[j*5 +: 5] = setting_q;

    // each quad gives the leaf of the plain tree of nodes
    always_comb begin
      for (int q = 0; q < 2; q++) begin
        tree[q] = node(node(leaf[4*q], leaf[4*q+1]), node(leaf[4*q+2], leaf[4*q+3]));
        if (!tree[q].valid) tree[q] = '0;
      end
    end

    quad_is_tree : assert property (@(posedge clk) disable iff (!ready || !checks_armed)
      {quad_next[0], quad_next[1]} === {tree[0], tree[1]});

    // Only the winner's input can accept, and only an output that is still open.
    assert property (@(posedge clk) disable iff (!ready || !checks_armed) accept_phase |-> $onehot0(accepted_by));
    assert property (@(posedge clk) disable iff (!ready || !checks_armed) accepted |-> !matched_q && $past(win_valid[j], 2));

    // gated registers hold while their gate is closed
    node_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
      !node_enable |-> {quad_next[0], quad_next[1]} === {quad[0], quad[1]});
    winner_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
      !winner_enable |-> {win_next, win_input_next} === {win_valid_q, win_input_q});
    mask_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
      !mask_enable |-> {matched_next, setting_next} === {matched_q, setting_q});
  end

  // root keys, registered
  always_ff @(posedge key_clk) begin
    root_key_q <= root_key;
    root_requested <= |root_valid;
  end

  // smallest key, groups of four outputs in the cycle after the root
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_key_next[g] = lower(lower(root_key_q[4*g], root_key_q[4*g+1]),
                                lower(root_key_q[4*g+2], root_key_q[4*g+3]));
    end
  end

  always_ff @(posedge key_clk) begin
    group_key <= group_key_next;
    requested <= root_requested;
  end

  // The eight groups in the next cycle, as a tree of three levels. The smallest is 0 when
  // any group's is, which we find beside the tree rather than behind it.
  always_comb begin
    smallest = lower(lower(lower(group_key[0], group_key[1]), lower(group_key[2], group_key[3])),
                     lower(lower(group_key[4], group_key[5]), lower(group_key[6], group_key[7])));
    smallest_zero = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      smallest_zero |= group_key[g] == '0;
    end
  end

  // Step max(1, m), with m taken as 0 when nothing was requested.
  always_comb begin
    if (!ready) begin
      step_next = TAG_WIDTH'(1);
    end else if (step_phase) begin
      step_next = (requested && !smallest_zero) ? smallest : TAG_WIDTH'(1);
    end else begin
      step_next = slot_step;
    end
  end

  always_ff @(posedge key_clk) begin
    slot_step <= step_next;
  end

  // Tile copies of the step, loaded with the closing copies in phase 14 from the central
  // register. Loaded in phase 6 from the tree of group keys, the copies put the tree and
  // the wires to the far tiles in one cycle, 364 ps over at SS (run top-73). The tiles
  // take their own copies in phase 0.
  always_comb begin
    copy_enable = reset_window || close_phase && tiles_busy;
  end

  sch_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_slot_step[t] <= slot_step;
    end
  end

  key_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
    !key_enable |-> {root_key, |root_valid, group_key_next, root_requested, step_next}
                    === {root_key_q, root_requested, group_key, requested, slot_step});

  // Closing gates. Every stage opens in its phase while a tile is busy, and once more
  // after the tiles have gone idle, to clear its valid bit or closing. A stage that sees
  // no busy tile passes no closing on, because every lead is then 0 and nothing is
  // pending, so the tiles' maps hold bin 0 alone.
  always_comb begin
    map_enable = reset_window || map_phase && (tiles_busy || half_valid);
    merge_enable = reset_window || merge_phase && (tiles_busy || joined_valid);
    gap_enable = reset_window || gap_phase && (tiles_busy || gap_found);
    close_enable = reset_window || close_phase && (tiles_busy || closing_held);
  end

  sch_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  sch_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  sch_clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (gap_enable),
    .test_enable (test_mode),
    .gated_clk   (gap_clk)
  );

  sch_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_enable),
    .test_enable (test_mode),
    .gated_clk   (close_clk)
  );

  // west and east halves
  always_comb begin
    half_map_next = '0;
    for (int t = 0; t < TILES; t++) begin
      half_map_next[t / (TILES / 2)] |= tile_bin_map[t];
    end
    half_valid_next = ready && tiles_busy;
  end

  always_ff @(posedge map_clk) begin
    half_map <= half_map_next;
    half_valid <= half_valid_next;
  end

  // both halves
  always_comb begin
    joined_map_next = half_map[0] | half_map[1];
    joined_valid_next = ready && tiles_busy && half_valid;
  end

  always_ff @(posedge merge_clk) begin
    joined_map <= joined_map_next;
    joined_valid <= joined_valid_next;
  end

  // Gap search. The lowest pair of empty bins starts the lowest run of two or more, at
  // bin a, and the lowest occupied bin with two empty bins below it ends that run, at
  // bin c. Both are found at once. Without an occupied bin above the run there is no c.
  // Bins up to the step's count as occupied, so the gap lies above the smallest key and
  // the step and the drop never both pull the same leads.
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      searched_map[b] = joined_map[b] || BIN_WIDTH'(b) <= slot_step[TAG_WIDTH-1 -: BIN_WIDTH];
    end
    for (int b = 0; b < BINS - 1; b++) begin
      empty_pair[b] = !searched_map[b] && !searched_map[b+1];
    end
    gap_end = '0;
    for (int b = 2; b < BINS; b++) begin
      gap_end[b] = searched_map[b] && empty_pair[b-2];
    end
    low_next = lowest_set({1'b0, empty_pair});
    bin_next = lowest_set(gap_end);
    found_next = ready && tiles_busy && joined_valid && |gap_end;
  end

  always_ff @(posedge gap_clk) begin
    gap_found <= found_next;
    gap_low <= low_next;
    gap_bin <= bin_next;
  end

  // Tile copies, and whether they hold a closing. The drop, c - a - 1, is formed here
  // on the way to the copies, which leaves the search its own cycle.
  always_comb begin
    copy_closing = ready && tiles_busy && gap_found;
    copy_bin_next = copy_closing ? gap_bin : '0;
    copy_drop_next = copy_closing ? gap_bin - gap_low - BIN_WIDTH'(1) : '0;
  end

  always_ff @(posedge close_clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_slot_close_bin[t] <= copy_bin_next;
      tile_slot_close_drop[t] <= copy_drop_next;
    end
    closing_held <= copy_closing;
  end

  // The search against the rule as written: the lowest occupied bin c with two empty bins
  // or more right below it, down to bin a, above the step's bin, and a drop of c - a - 1.
  logic [BINS-1:0][BIN_WIDTH:0] run_below;
  logic [BIN_WIDTH-1:0]         rule_bin;
  logic [BIN_WIDTH-1:0]         rule_drop;

  always_comb begin
    logic [BIN_WIDTH:0] run;
    run = '0;
    for (int b = 0; b < BINS; b++) begin
      run_below[b] = run;
      run = (joined_map[b] || b <= int'(slot_step[TAG_WIDTH-1 -: BIN_WIDTH])) ? '0 : run + 1'b1;
    end
    rule_bin = '0;
    rule_drop = '0;
    for (int c = BINS - 1; c >= 0; c--) begin
      if (joined_map[c] && c > int'(slot_step[TAG_WIDTH-1 -: BIN_WIDTH]) && run_below[c] >= 2) begin
        rule_bin = BIN_WIDTH'(c);
        rule_drop = BIN_WIDTH'(run_below[c] - 1);
      end
    end
  end

  logic [BIN_WIDTH-1:0]         search_bin;
  logic [BIN_WIDTH-1:0]         search_drop;

  always_comb begin
    search_bin = found_next ? bin_next : '0;
    search_drop = found_next ? bin_next - low_next - BIN_WIDTH'(1) : '0;
  end

  gap_is_lowest : assert property (@(posedge clk) disable iff (!ready || !checks_armed)
    gap_phase && tiles_busy && joined_valid |-> {search_bin, search_drop} === {rule_bin, rule_drop});

  // gated registers hold while their gate is closed in their phase
  map_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
    map_phase && !map_enable |-> half_valid_next === half_valid);
  merge_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
    merge_phase && !merge_enable |-> joined_valid_next === joined_valid);
  gap_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
    gap_phase && !gap_enable |-> found_next === gap_found);
  close_gate_holds : assert property (@(posedge clk) disable iff (!checks_armed)
    close_phase && !close_enable |-> {{TILES{copy_bin_next}}, {TILES{copy_drop_next}}, copy_closing}
                                     === {tile_slot_close_bin, tile_slot_close_drop, closing_held});

  // Closure check. The closing stages open only in their phases and in the reset window.
  closing_phases_only : assert property (@(posedge clk) disable iff (!checks_armed)
    !reset_window && !map_phase && !merge_phase && !gap_phase && !close_phase
      |-> !map_enable && !merge_enable && !gap_enable && !close_enable);

endmodule
