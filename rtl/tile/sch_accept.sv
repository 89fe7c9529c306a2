// Accept tree of one input over the 32 outputs, a binary tree in output order that takes
// the grant with the smallest {key, rank}.
// In A1 the tile matches every output's winner against this input and reduces the
// grants in eight groups of four, which are registered. In A2 the eight group minima
// give the accepted output and its key. The input ranks output j at j xor offset, with
// offset = (p + i) mod 32, and the two sides of a node at level L differ first in rank
// bit L - 1, so each node compares the lead with offset bit L - 1 below it.
module sch_accept
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [2:0]                          tile_id,
  input  logic [1:0]                          input_index,
  input  logic [4:0]                          offset,
  input  logic [PORTS-1:0]                    win_valid,
  input  logic [PORTS*5-1:0]                  win_input,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]     leads,
  input  logic                                grant_phase,
  input  logic                                accept_phase,
  input  logic                                matched,
  input  logic                                requesting,
  output logic                                accept_valid,
  output logic [4:0]                          accept_output,
  output logic [TAG_WIDTH-1:0]                accept_key
);

  localparam int GROUPS = 8;

  // The rank bit of the node is the tie of the key compare.
  function automatic logic right_wins(
    input logic                 left_valid,
    input logic [TAG_WIDTH-1:0] left_key,
    input logic                 right_valid,
    input logic [TAG_WIDTH-1:0] right_key,
    input logic                 right_first
  );
    return right_valid && (!left_valid || comes_first(right_key, left_key, right_first));
  endfunction

  logic [4:0]                          global_input;
  logic [PORTS-1:0]                    grant;
  logic [15:0]                         level1_valid;
  logic [15:0][TAG_WIDTH-1:0]          level1_key;
  logic [15:0]                         level1_index;
  logic [GROUPS-1:0]                   level2_valid;
  logic [GROUPS-1:0][TAG_WIDTH-1:0]    level2_key;
  logic [GROUPS-1:0][1:0]              level2_index;
  logic [GROUPS-1:0]                   group_valid;
  logic [GROUPS-1:0][TAG_WIDTH-1:0]    group_key;
  logic [GROUPS-1:0][1:0]              group_index;
  logic [3:0]                          level3_valid;
  logic [3:0][TAG_WIDTH-1:0]           level3_key;
  logic [3:0][2:0]                     level3_index;
  logic [1:0]                          level4_valid;
  logic [1:0][TAG_WIDTH-1:0]           level4_key;
  logic [1:0][3:0]                     level4_index;
  logic                                level5_valid;
  logic [TAG_WIDTH-1:0]                level5_key;
  logic [4:0]                          level5_index;
  logic                                stage_clk;
  logic                                valid_clk;
  logic                                valid_enable;
  logic [GROUPS-1:0]                   key_clk;
  logic [GROUPS-1:0]                   key_enable;

  // The checks start once the reset has been held for four cycles in a row: the state is
  // arbitrary until a reset has acted, and a register that drives the reset
  // may start low by chance for a cycle or two.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!rst_n && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  always_comb begin
    global_input = {tile_id, input_index};
  end

  // grants (A1)
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      grant[j] = win_valid[j] && win_input[5*j +: 5] == global_input;
    end
  end

  // first two levels (A1)
  always_comb begin
    logic right;
    for (int n = 0; n < 16; n++) begin
      right = right_wins(grant[2*n], leads[2*n], grant[2*n+1], leads[2*n+1], offset[0]);
      level1_valid[n] = grant[2*n] || grant[2*n+1];
      level1_key[n] = right ? leads[2*n+1] : leads[2*n];
      level1_index[n] = right;
    end
    for (int n = 0; n < GROUPS; n++) begin
      right = right_wins(level1_valid[2*n], level1_key[2*n], level1_valid[2*n+1], level1_key[2*n+1], offset[1]);
      level2_valid[n] = level1_valid[2*n] || level1_valid[2*n+1];
      level2_key[n] = right ? level1_key[2*n+1] : level1_key[2*n];
      level2_index[n] = {right, right ? level1_index[2*n+1] : level1_index[2*n]};
    end
  end

  // group valid bits
  // They load in A1 and hold until the next A1, and A2 reads them only in its own
  // phases, which always follow A1. The top grants only an input that requested in the
  // iteration, and an input requests only while unmatched with a backlog, which neither
  // changes between the request and the grant phase. So A1 opens the gate only for such
  // an input, or to clear valid bits left from an earlier iteration.
  always_comb begin
    valid_enable = !rst_n || grant_phase && (requesting || |group_valid);
  end

  // Stage gate in front of the valid and key gates, with the valid gate's enable, so that
  // the valid bits sit two gates deep like every other register of the tile.
  sch_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  sch_clock_gate u_valid_gate (
    .clk         (stage_clk),
    .enable      (valid_enable),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= level2_valid;
    end
  end

  // A grant to an input that did not request would be lost with the gate shut.
  valid_gate_holds : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    grant_phase && !valid_enable |-> level2_valid === group_valid);

  // a grant reaches only an input that still requests
  grant_requested : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    grant_phase && !matched && |level2_valid |-> requesting);

  valid_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && !(grant_phase && (requesting || |group_valid))) === 1'b1
      |-> valid_enable !== 1'b1);

  // group keys and indices
  // A group loads only for a winner that names this input while it is unmatched, because
  // A2 reads a group only with its valid bit and a matched input accepts nothing. The
  // closed gate holds the pair, so no hold logic stands in front of it.
  always_comb begin
    for (int n = 0; n < GROUPS; n++) begin
      key_enable[n] = !rst_n || grant_phase && !matched && level2_valid[n];
    end
  end

  for (genvar n = 0; n < GROUPS; n++) begin : g_group
    logic [TAG_WIDTH-1:0] key;
    logic [1:0]           index;

    sch_clock_gate u_key_gate (
      .clk         (stage_clk),
      .enable      (key_enable[n]),
      .test_enable (test_mode),
      .gated_clk   (key_clk[n])
    );

    always_ff @(posedge key_clk[n]) begin
      key <= level2_key[n];
      index <= level2_index[n];
    end

    key_gate_covered : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
      key_enable[n] === 1'b1 |-> valid_enable === 1'b1);

    // loads whenever its own enable asks, reset included
    key_loads : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
      key_enable[n] === 1'b1 |=> {key, index} === $past({level2_key[n], level2_index[n]}));

    // holds while the enable is low in functional mode: the key gate passes an edge only
    // where its enable asks, so a gate that passes edges anyway, through its test enable or
    // otherwise, loads the pair early and changes only power (a survivor of the tile's
    // mutant check on the release-1.3 RTL). It is clocked by the gated clock itself, since
    // in the sign-off simulator $past of a register behind a gated clock reads stale values.
    key_holds : assert property (@(posedge key_clk[n]) disable iff (checks_armed !== 1'b1 || test_mode !== 1'b0)
      key_enable[n] === 1'b1);

    assign group_key[n] = key;
    assign group_index[n] = index;
  end

  // last three levels (A2)
  always_comb begin
    logic right;
    for (int n = 0; n < 4; n++) begin
      right = right_wins(group_valid[2*n], group_key[2*n], group_valid[2*n+1], group_key[2*n+1], offset[2]);
      level3_valid[n] = group_valid[2*n] || group_valid[2*n+1];
      level3_key[n] = right ? group_key[2*n+1] : group_key[2*n];
      level3_index[n] = {right, right ? group_index[2*n+1] : group_index[2*n]};
    end
    for (int n = 0; n < 2; n++) begin
      right = right_wins(level3_valid[2*n], level3_key[2*n], level3_valid[2*n+1], level3_key[2*n+1], offset[3]);
      level4_valid[n] = level3_valid[2*n] || level3_valid[2*n+1];
      level4_key[n] = right ? level3_key[2*n+1] : level3_key[2*n];
      level4_index[n] = {right, right ? level3_index[2*n+1] : level3_index[2*n]};
    end
    right = right_wins(level4_valid[0], level4_key[0], level4_valid[1], level4_key[1], offset[4]);
    level5_valid = level4_valid[0] || level4_valid[1];
    level5_key = right ? level4_key[1] : level4_key[0];
    level5_index = {right, right ? level4_index[1] : level4_index[0]};
  end

  always_comb begin
    accept_valid = accept_phase && level5_valid && !matched;
    accept_output = level5_index;
    accept_key = level5_key;
  end

endmodule
