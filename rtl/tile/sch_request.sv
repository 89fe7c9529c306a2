// Request trees: for every output, the smallest request {key, rank} of the tile's four
// inputs, as a tree of inputs 0 and 1, inputs 2 and 3, then the two pairs. An input
// requests an output when it is unmatched and its VOQ is backlogged. Output j ranks
// input i at i xor offset, with offset = (p + j) mod 32. The four local inputs share the
// upper three rank bits, and at each node of the tree the two sides' ranks first differ
// in the one bit that the node splits on, so each node compares the lead with that rank
// bit below it. The winning input xor offset is the request's rank.
module sch_request
  import sch_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_mode,
  input  logic [2:0]                                     tile_id,
  input  logic [4:0]                                     pointer,
  input  logic                                           request_phase,
  input  logic                                           clear_phase,
  input  logic [TILE_INPUTS-1:0][PORTS-1:0][TAG_WIDTH-1:0] leads,
  input  logic [TILE_INPUTS-1:0][PORTS-1:0]              backlogged,
  input  logic [TILE_INPUTS-1:0]                         matched,
  output logic [TILE_INPUTS-1:0]                         requesting,
  output logic [PORTS-1:0]                               req_valid,
  output logic [PORTS*TAG_WIDTH-1:0]                     req_key,
  output logic [PORTS*RANK_WIDTH-1:0]                    req_rank
);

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

  logic [PORTS-1:0][RANK_WIDTH-1:0]                    offset;
  logic [PORTS-1:0][TILE_INPUTS-1:0]                   candidate;
  logic [PORTS-1:0][1:0]                               pair_valid;
  logic [PORTS-1:0][1:0][TAG_WIDTH-1:0]                pair_key;
  logic [PORTS-1:0][1:0]                               pair_index;
  logic [PORTS-1:0]                                    best_valid;
  logic [PORTS-1:0][TAG_WIDTH-1:0]                     best_key;
  logic [PORTS-1:0][1:0]                               best_index;
  logic                                                stage_clk;
  logic                                                valid_clk;
  logic                                                valid_enable;
  logic [PORTS-1:0]                                    valid_next;
  logic [PORTS-1:0]                                    key_clk;
  logic [PORTS-1:0]                                    key_enable;
  logic [PORTS-1:0][RANK_WIDTH-1:0]                    rank_next;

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

  // candidates
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      offset[j] = pointer + 5'(j);
      for (int k = 0; k < TILE_INPUTS; k++) begin
        candidate[j][k] = backlogged[k][j] && !matched[k];
      end
    end
  end

  // two levels per output
  // Input 2n + 1 ranks below input 2n where offset bit 0 is set, and the pair of
  // inputs 2 and 3 below that of 0 and 1 where offset bit 1 is set.
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      logic right;
      for (int n = 0; n < 2; n++) begin
        right = right_wins(candidate[j][2*n], leads[2*n][j], candidate[j][2*n+1], leads[2*n+1][j], offset[j][0]);
        pair_valid[j][n] = candidate[j][2*n] || candidate[j][2*n+1];
        pair_key[j][n] = right ? leads[2*n+1][j] : leads[2*n][j];
        pair_index[j][n] = right;
      end
      right = right_wins(pair_valid[j][0], pair_key[j][0], pair_valid[j][1], pair_key[j][1], offset[j][1]);
      best_valid[j] = pair_valid[j][0] || pair_valid[j][1];
      best_key[j] = right ? pair_key[j][1] : pair_key[j][0];
      best_index[j] = {right, right ? pair_index[j][1] : pair_index[j][0]};
    end
  end

  // inputs with a request this iteration
  always_comb begin
    for (int k = 0; k < TILE_INPUTS; k++) begin
      requesting[k] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        requesting[k] |= candidate[j][k];
      end
    end
  end

  // request valid bits
  // They load in the request phases and clear in the cycle after. The gate opens for a
  // load only when some input has a request, and for a clear only when a bit is set.
  always_comb begin
    valid_next = request_phase ? best_valid : '0;
    valid_enable = !rst_n || request_phase && |requesting || clear_phase && |req_valid;
  end

  // Stage gate in front of the valid and key gates. Its enable equals the valid gate's,
  // so the valid gate only keeps the valid bits two gates deep, as every register of the
  // tile is, and the tree needs no padding.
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
      req_valid <= '0;
    end else begin
      req_valid <= valid_next;
    end
  end

  // Closure checks. Valid bits clock only in a request phase with a request and in the
  // cycle after with a bit to clear, and the key and rank of an output only in a request
  // phase with a request for it.
  valid_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && !(request_phase && |best_valid) && !(clear_phase && |req_valid)) === 1'b1
      |-> valid_enable !== 1'b1);

  for (genvar j = 0; j < PORTS; j++) begin : g_key_closure
    key_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
      (rst_n === 1'b1 && checks_armed === 1'b1 && (!request_phase || !best_valid[j])) === 1'b1 |-> key_enable[j] !== 1'b1);
  end

  valid_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !valid_enable |-> valid_next === req_valid);

  // key and rank
  // An output without a request keeps its last pair, which the top reads only with
  // req_valid, so its reduction tree sees no toggles. The closed gate holds the pair, so
  // no hold logic stands in front of it.
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      key_enable[j] = !rst_n || request_phase && best_valid[j];
      rank_next[j] = {tile_id, best_index[j]} ^ offset[j];
    end
  end

  for (genvar j = 0; j < PORTS; j++) begin : g_output
    logic [TAG_WIDTH-1:0]  key;
    logic [RANK_WIDTH-1:0] rank;

    sch_clock_gate u_key_gate (
      .clk         (stage_clk),
      .enable      (key_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (key_clk[j])
    );

    always_ff @(posedge key_clk[j]) begin
      key <= best_key[j];
      rank <= rank_next[j];
    end

    key_gate_covered : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
      key_enable[j] === 1'b1 |-> valid_enable === 1'b1);

    // loads whenever its own enable asks, reset included
    key_loads : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
      key_enable[j] === 1'b1 |=> {key, rank} === $past({best_key[j], rank_next[j]}));

    assign req_key[TAG_WIDTH*j +: TAG_WIDTH] = key;
    assign req_rank[RANK_WIDTH*j +: RANK_WIDTH] = rank;
  end

endmodule
