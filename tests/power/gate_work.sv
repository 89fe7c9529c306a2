// Clock-gate work probe for the RTL bench (measurement only, not a check).
//
// Bound into the top's match unit and into every tile, it counts over a window of slots,
// for each gate that a traffic-following enable could replace, three shares of the free
// clock's cycles: its enable is high, some register behind it has work (the condition a
// traffic-following enable would test), and some register behind it takes a new value
// (next value unequal to the held one). Work and change are counted per output for the
// top's reduction nodes, winners, mask and root keys, per quad for the nodes, and per
// tile and input for the tile's stages. Values are read at the rising edge of the free
// clock, before the edge's loads, as the gates' latches hold them.

package gate_work_pkg;
  longint count[string];
  longint cycles = 0;
  int     first_slot = 64;
  int     last_slot = 159;

  function automatic void add(string key, bit value);
    if (!value) return;
    if (count.exists(key)) count[key]++;
    else count[key] = 1;
  endfunction

  // enable, work and change of one gate or one part of a gate in one cycle
  function automatic void gate(string name, bit enable, bit work, bit change);
    add({name, " cycles"}, 1'b1);
    add({name, " enable"}, enable);
    add({name, " work"}, work);
    add({name, " change"}, change);
    add({name, " work_shut"}, work && !enable);
    add({name, " change_shut"}, change && !enable);
    add({name, " change_nowork"}, change && !work);
  endfunction
endpackage

module gate_work_window;
  initial begin
    void'($value$plusargs("first_slot=%d", gate_work_pkg::first_slot));
    void'($value$plusargs("last_slot=%d", gate_work_pkg::last_slot));
  end

  function automatic bit in_window();
    return desna_sch_tb.now_slot >= gate_work_pkg::first_slot && desna_sch_tb.now_slot <= gate_work_pkg::last_slot;
  endfunction

  always @(posedge desna_sch_tb.clk) begin
    if (in_window()) gate_work_pkg::cycles++;
  end

  final begin
    if (gate_work_pkg::cycles == 0)
      $error("gate work: no cycle in slots %0d to %0d", gate_work_pkg::first_slot, gate_work_pkg::last_slot);
    $display("WORK cycles %0d slots %0d to %0d", gate_work_pkg::cycles, gate_work_pkg::first_slot,
             gate_work_pkg::last_slot);
    foreach (gate_work_pkg::count[k]) $display("WORK %s %0d", k, gate_work_pkg::count[k]);
  end
endmodule

// top: one copy per output, reading the match unit's per-output registers
module gate_work_top;
  import sch_pkg::*;

  for (genvar j = 0; j < PORTS; j++) begin : g_output
    always @(posedge desna_sch_tb.clk) begin
      if (desna_sch_tb.now_slot >= gate_work_pkg::first_slot && desna_sch_tb.now_slot <= gate_work_pkg::last_slot) begin
        bit [TILES-1:0] requests;
        bit [TILES-1:0] accepts;
        bit             quad_valid [2];
        bit             quad_change [2];
        bit             node_work [2];
        bit             root_valid;
        for (int t = 0; t < TILES; t++) begin
          requests[t] = desna_sch_tb.dut.u_match.req_valid[t][j] === 1'b1;
          accepts[t] = desna_sch_tb.dut.u_match.acc_valid[t][j] === 1'b1;
        end
        for (int q = 0; q < 2; q++) begin
          quad_valid[q] = desna_sch_tb.dut.u_match.g_output[j].quad[q].valid === 1'b1;
          quad_change[q] = desna_sch_tb.dut.u_match.g_output[j].quad_next[q] !== desna_sch_tb.dut.u_match.g_output[j].quad[q];
          node_work[q] = |requests[4*q +: 4] || quad_valid[q];
          gate_work_pkg::gate($sformatf("top node_quad"), desna_sch_tb.dut.u_match.node_enable === 1'b1,
                              node_work[q], quad_change[q]);
        end
        gate_work_pkg::gate("top node_output", desna_sch_tb.dut.u_match.node_enable === 1'b1,
                            node_work[0] || node_work[1], quad_change[0] || quad_change[1]);
        root_valid = quad_valid[0] || quad_valid[1];
        gate_work_pkg::gate("top winner_output", desna_sch_tb.dut.u_match.winner_enable === 1'b1,
                            desna_sch_tb.dut.u_match.root_phase === 1'b1 && root_valid
                              || desna_sch_tb.dut.u_match.g_output[j].win_valid_q === 1'b1,
                            {desna_sch_tb.dut.u_match.g_output[j].win_next, desna_sch_tb.dut.u_match.g_output[j].win_input_next}
                              !== {desna_sch_tb.dut.u_match.g_output[j].win_valid_q, desna_sch_tb.dut.u_match.g_output[j].win_input_q});
        gate_work_pkg::gate("top mask_output", desna_sch_tb.dut.u_match.mask_enable === 1'b1,
                            desna_sch_tb.dut.u_match.accept_phase === 1'b1 && |accepts
                              || desna_sch_tb.dut.u_match.result_phase === 1'b1 && desna_sch_tb.dut.u_match.g_output[j].matched_q === 1'b1,
                            {desna_sch_tb.dut.u_match.g_output[j].matched_next, desna_sch_tb.dut.u_match.g_output[j].setting_next}
                              !== {desna_sch_tb.dut.u_match.g_output[j].matched_q, desna_sch_tb.dut.u_match.g_output[j].setting_q});
        gate_work_pkg::gate("top rootkey_output", desna_sch_tb.dut.u_match.key_enable === 1'b1,
                            desna_sch_tb.dut.u_match.key_phase === 1'b1 && root_valid
                              || desna_sch_tb.dut.u_match.root_key_q[j] !== {TAG_WIDTH{1'b1}},
                            desna_sch_tb.dut.u_match.root_key[j] !== desna_sch_tb.dut.u_match.root_key_q[j]);
      end
    end
  end

  // per-output bits for the group counts
  bit [PORTS-1:0][1:0] node_work_bits;
  bit [PORTS-1:0][1:0] node_change_bits;
  bit [PORTS-1:0]      winner_work_bits;
  bit [PORTS-1:0]      winner_change_bits;

  for (genvar j = 0; j < PORTS; j++) begin : g_bits
    for (genvar q = 0; q < 2; q++) begin : g_quad
      assign node_work_bits[j][q] = desna_sch_tb.dut.u_match.req_valid[4*q][j] === 1'b1
        || desna_sch_tb.dut.u_match.req_valid[4*q+1][j] === 1'b1 || desna_sch_tb.dut.u_match.req_valid[4*q+2][j] === 1'b1
        || desna_sch_tb.dut.u_match.req_valid[4*q+3][j] === 1'b1 || desna_sch_tb.dut.u_match.g_output[j].quad[q].valid === 1'b1;
      assign node_change_bits[j][q] = desna_sch_tb.dut.u_match.g_output[j].quad_next[q] !== desna_sch_tb.dut.u_match.g_output[j].quad[q];
    end
    assign winner_work_bits[j] = desna_sch_tb.dut.u_match.root_phase === 1'b1
        && (desna_sch_tb.dut.u_match.g_output[j].quad[0].valid === 1'b1 || desna_sch_tb.dut.u_match.g_output[j].quad[1].valid === 1'b1)
      || desna_sch_tb.dut.u_match.g_output[j].win_valid_q === 1'b1;
    assign winner_change_bits[j] = {desna_sch_tb.dut.u_match.g_output[j].win_next, desna_sch_tb.dut.u_match.g_output[j].win_input_next}
      !== {desna_sch_tb.dut.u_match.g_output[j].win_valid_q, desna_sch_tb.dut.u_match.g_output[j].win_input_q};
  end

  // the same for gates that serve a group of outputs
  for (genvar size = 2; size <= 8; size *= 2) begin : g_size
    for (genvar g = 0; g < PORTS / size; g++) begin : g_group
      always @(posedge desna_sch_tb.clk) begin
        if (desna_sch_tb.now_slot >= gate_work_pkg::first_slot && desna_sch_tb.now_slot <= gate_work_pkg::last_slot) begin
          bit [1:0] node_work;
          bit [1:0] node_change;
          node_work = '0;
          node_change = '0;
          for (int j = g * size; j < (g + 1) * size; j++) begin
            node_work |= node_work_bits[j];
            node_change |= node_change_bits[j];
          end
          for (int q = 0; q < 2; q++)
            gate_work_pkg::gate($sformatf("top node_quad_group%0d", size), desna_sch_tb.dut.u_match.node_enable === 1'b1,
                                node_work[q], node_change[q]);
          gate_work_pkg::gate($sformatf("top node_group%0d", size), desna_sch_tb.dut.u_match.node_enable === 1'b1,
                              |node_work, |node_change);
          gate_work_pkg::gate($sformatf("top winner_group%0d", size), desna_sch_tb.dut.u_match.winner_enable === 1'b1,
                              |winner_work_bits[g * size +: size], |winner_change_bits[g * size +: size]);
        end
      end
    end
  end
endmodule

// tile: bound into sch_tile, reading its stages
module gate_work_tile
  import sch_pkg::*;
(
  input logic                                   tile_ready,
  input logic                                   tile_busy,
  input logic                                   busy_next,
  input logic                                   request_phase,
  input logic                                   request_clear,
  input logic                                   grant_phase,
  input logic                                   req_stage_enable,
  input logic [PORTS-1:0]                       best_valid,
  input logic [PORTS-1:0]                       req_valid,
  input logic [PORTS-1:0]                       req_valid_next,
  input logic [PORTS-1:0]                       req_key_enable,
  input logic [PORTS-1:0][1:0]                  best_index,
  input logic [TILE_INPUTS-1:0][PORTS-1:0]      backlogged,
  input logic [TILE_INPUTS-1:0]                 matched,
  input logic [TILE_INPUTS-1:0]                 acc_stage_enable,
  input logic [TILE_INPUTS-1:0][PORTS-1:0]      grant,
  input logic [TILE_INPUTS-1:0][7:0]            group_valid,
  input logic [TILE_INPUTS-1:0][7:0]            level2_valid,
  input logic [TILE_INPUTS-1:0][7:0]            acc_key_enable,
  input logic                                   acc_enable,
  input logic [PORTS-1:0]                       accepted_outputs,
  input logic [PORTS-1:0]                       acc_valid,
  input logic [TILE_INPUTS-1:0]                 row_enable,
  input logic                                   pointer_enable,
  input logic                                   config_enable,
  input logic [1:0]                             port_enable,
  input logic                                   status_enable
);
  bit [TILE_INPUTS-1:0] requested;

  // inputs that sent a request in the iteration's request phase
  always @(posedge desna_sch_tb.clk) begin
    if (request_phase === 1'b1) begin
      requested = '0;
      for (int j = 0; j < PORTS; j++)
        if (best_valid[j] === 1'b1) requested[best_index[j]] = 1'b1;
    end
  end

  always @(posedge desna_sch_tb.clk) begin
    if (desna_sch_tb.now_slot >= gate_work_pkg::first_slot && desna_sch_tb.now_slot <= gate_work_pkg::last_slot) begin
      bit req_work;
      bit acc_req_work [TILE_INPUTS];
      bit acc_req_any;
      bit acc_work [TILE_INPUTS];
      bit acc_any_work;
      bit result_work;
      bit own_change;
      req_work = request_phase === 1'b1 && |best_valid || request_clear === 1'b1 && |req_valid;
      gate_work_pkg::gate("tile request_stage", req_stage_enable === 1'b1, req_work,
                          req_valid_next !== req_valid || |req_key_enable);
      acc_any_work = 0;
      for (int k = 0; k < TILE_INPUTS; k++) begin
        acc_work[k] = grant_phase === 1'b1 && (|grant[k] || |group_valid[k]);
        acc_any_work |= acc_work[k];
        gate_work_pkg::gate("tile accept_stage", acc_stage_enable[k] === 1'b1, acc_work[k],
                            acc_stage_enable[k] === 1'b1 && (level2_valid[k] !== group_valid[k] || |acc_key_enable[k]));
      end
      acc_req_any = 0;
      for (int k = 0; k < TILE_INPUTS; k++) begin
        acc_req_work[k] = grant_phase === 1'b1 && (requested[k] || |group_valid[k]);
        acc_req_any |= acc_req_work[k];
        gate_work_pkg::gate("tile accept_stage_requested", acc_stage_enable[k] === 1'b1, acc_req_work[k],
                            acc_stage_enable[k] === 1'b1 && (level2_valid[k] !== group_valid[k] || |acc_key_enable[k]));
      end
      for (int k = 0; k < TILE_INPUTS; k++)
        gate_work_pkg::gate("tile accept_stage_backlogged", acc_stage_enable[k] === 1'b1,
                            grant_phase === 1'b1 && (matched[k] !== 1'b1 && |backlogged[k] || |group_valid[k]),
                            acc_stage_enable[k] === 1'b1 && (level2_valid[k] !== group_valid[k] || |acc_key_enable[k]));
      result_work = |accepted_outputs || |acc_valid;
      gate_work_pkg::gate("tile accept_result", acc_enable === 1'b1, result_work, accepted_outputs !== acc_valid);
      own_change = busy_next !== tile_busy || tile_ready !== 1'b1;
      gate_work_pkg::gate("tile status", status_enable === 1'b1, own_change, own_change);
      // union of the front gates' enables as they stand, and with the stage, result and
      // status gates following their work
      gate_work_pkg::gate("tile union",
                          |row_enable || req_stage_enable || |acc_stage_enable || pointer_enable || acc_enable
                            || config_enable || |port_enable || status_enable,
                          |row_enable || req_work || acc_any_work || pointer_enable || result_work
                            || config_enable || |port_enable || own_change,
                          1'b0);
      gate_work_pkg::gate("tile union_stages_by_phase",
                          |row_enable || req_stage_enable || |acc_stage_enable || pointer_enable || acc_enable
                            || config_enable || |port_enable || status_enable,
                          |row_enable || req_stage_enable || |acc_stage_enable || pointer_enable || acc_enable
                            || config_enable || |port_enable || own_change,
                          1'b0);
      gate_work_pkg::gate("tile union_requested",
                          |row_enable || req_stage_enable || |acc_stage_enable || pointer_enable || acc_enable
                            || config_enable || |port_enable || status_enable,
                          |row_enable || req_work || acc_req_any || pointer_enable || result_work
                            || config_enable || |port_enable || own_change,
                          1'b0);
    end
  end
endmodule

bind desna_sch_tb gate_work_window u_gate_work_window ();
bind desna_sch_tb gate_work_top u_gate_work_top ();
bind sch_tile gate_work_tile u_gate_work_tile (
  .tile_ready       (tile_ready),
  .tile_busy        (tile_busy),
  .busy_next        (busy_next),
  .request_phase    (request_phase),
  .request_clear    (request_clear),
  .grant_phase      (grant_phase),
  .req_stage_enable (u_request.valid_enable),
  .best_valid       (u_request.best_valid),
  .req_valid        (req_valid),
  .req_valid_next   (u_request.valid_next),
  .req_key_enable   (u_request.key_enable),
  .best_index       (u_request.best_index),
  .backlogged       (backlogged),
  .matched          (matched),
  .acc_stage_enable ({g_input[3].u_accept.valid_enable, g_input[2].u_accept.valid_enable,
                      g_input[1].u_accept.valid_enable, g_input[0].u_accept.valid_enable}),
  .grant            ({g_input[3].u_accept.grant, g_input[2].u_accept.grant,
                      g_input[1].u_accept.grant, g_input[0].u_accept.grant}),
  .group_valid      ({g_input[3].u_accept.group_valid, g_input[2].u_accept.group_valid,
                      g_input[1].u_accept.group_valid, g_input[0].u_accept.group_valid}),
  .level2_valid     ({g_input[3].u_accept.level2_valid, g_input[2].u_accept.level2_valid,
                      g_input[1].u_accept.level2_valid, g_input[0].u_accept.level2_valid}),
  .acc_key_enable   ({g_input[3].u_accept.key_enable, g_input[2].u_accept.key_enable,
                      g_input[1].u_accept.key_enable, g_input[0].u_accept.key_enable}),
  .acc_enable       (acc_enable),
  .accepted_outputs (accepted_outputs),
  .acc_valid        (acc_valid),
  .row_enable       ({g_input[3].u_row.row_enable, g_input[2].u_row.row_enable,
                      g_input[1].u_row.row_enable, g_input[0].u_row.row_enable}),
  .pointer_enable   (pointer_enable),
  .config_enable    (u_config.config_enable),
  .port_enable      ({g_port[1].u_port.port_enable, g_port[0].u_port.port_enable}),
  .status_enable    (status_enable)
);
