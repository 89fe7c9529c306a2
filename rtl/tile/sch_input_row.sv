// One input of the tile: its 32 VOQs in four gated groups, its match and its grant.
// The row keeps the accept of the current slot and, in phase 1 of the next, turns it
// into the class choice and the grant to the top. A service's SRAM result leaves a
// pending update, the served VOQ's lead plus its increment held at 16,383, which the
// next commit folds into that VOQ's lead.
module sch_input_row
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                commit,
  input  logic [TAG_WIDTH-1:0]                step,
  input  logic [BIN_WIDTH-1:0]                close_bin,
  input  logic [BIN_WIDTH-1:0]                close_drop,

  // arrival of this slot, valid in phase 1
  input  logic                                arrival_valid,
  input  logic [4:0]                          arrival_output,
  input  logic [1:0]                          arrival_class,

  // accept from the accept tree
  input  logic                                accept_valid,
  input  logic [4:0]                          accept_output,
  input  logic [TAG_WIDTH-1:0]                accept_key,

  // service result from the SRAM
  input  logic                                result_valid,
  input  logic [1:0]                          result_state,
  input  logic                                result_advance,
  input  logic [INCREMENT_WIDTH-1:0]          result_increment,

  output logic [PORTS-1:0][TAG_WIDTH-1:0]     leads,
  output logic [PORTS-1:0]                    backlogged,
  output logic                                matched,

  // pending update, for the bin map
  output logic                                pending_valid,
  output logic [BIN_WIDTH-1:0]                pending_bin,

  // grant and the service it starts
  output logic                                gnt_valid,
  output logic [4:0]                          gnt_output,
  output logic [1:0]                          gnt_class,
  output logic [1:0]                          choice_class,
  output logic                                service_valid,
  output logic                                service_fresh,

  output logic                                row_busy
);

  localparam int GROUPS = PORTS / GROUP_VOQS;

  logic                                row_clk;
  logic [TAG_WIDTH-1:0]                accepted_key;
  logic [4:0]                          pending_output;
  logic [TAG_WIDTH-1:0]                pending_value;
  logic [TAG_WIDTH-1:0]                pending_lead;
  logic [TAG_WIDTH:0]                  pending_sum;
  logic                                served_pending;
  logic [TAG_WIDTH-1:0]                served_lead;
  logic [PORTS-1:0][CLASSES-1:0][1:0]  backlog_state;
  logic [PORTS-1:0][1:0]               class_pointer;
  logic [PORTS-1:0]                    fresh;
  logic [CLASSES-1:0][1:0]             chosen_states;
  logic [1:0]                          chosen_pointer;
  logic [1:0]                          candidate;
  logic                                choice_found;
  logic                                choice_fresh;
  logic [GROUPS-1:0]                   lead_active;
  logic [GROUPS-1:0]                   group_write;
  logic                                match_clk;
  logic                                match_enable;
  logic                                row_enable;
  logic                                matched_next;
  logic [4:0]                          output_next;
  logic [TAG_WIDTH-1:0]                key_next;
  logic                                grant_next;
  logic [1:0]                          class_next;
  logic                                service_next;
  logic                                fresh_next;
  logic [TAG_WIDTH-1:0]                lead_next;
  logic                                pending_next;
  logic [4:0]                          pending_output_next;
  logic [TAG_WIDTH-1:0]                pending_value_next;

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

  // row gate
  // It opens for every event that can open a gate behind it, the match gate and the eight
  // group gates, so that every register of the row sits two gates deep.
  always_comb begin
    row_enable = !rst_n || commit || accept_valid || result_valid || gnt_valid;
  end

  sch_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  // match gate
  // The commit opens it for an arrival too, although no register below takes one.
  always_comb begin
    match_enable = !rst_n || accept_valid || commit && (matched || pending_valid || arrival_valid) || result_valid || gnt_valid;
  end

  sch_clock_gate u_match_gate (
    .clk         (row_clk),
    .enable      (match_enable),
    .test_enable (test_mode),
    .gated_clk   (match_clk)
  );

  match_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !match_enable |-> {matched_next, output_next, key_next, grant_next, class_next, service_next, fresh_next, lead_next, pending_next, pending_output_next, pending_value_next}
                      === {matched, gnt_output, accepted_key, gnt_valid, gnt_class, service_valid, service_fresh, served_lead, pending_valid, pending_output, pending_value});

  row_gate_covered : assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    (match_enable === 1'b1 || (|group_write) === 1'b1) |-> row_enable === 1'b1);

  row_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!commit && !accept_valid && !result_valid && !gnt_valid)) === 1'b1 |-> row_enable !== 1'b1);

  // Closure check. The match gate stays shut in a cycle with no accept for the row, no
  // commit, no service result and no grant out at the top.
  match_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!accept_valid && !commit && !result_valid && !gnt_valid)) === 1'b1 |-> match_enable !== 1'b1);

  // accept of the current slot
  always_comb begin
    if (accept_valid) begin
      matched_next = 1'b1;
      output_next = accept_output;
      key_next = accept_key;
    end else begin
      matched_next = matched && !commit;
      output_next = gnt_output;
      key_next = accepted_key;
    end
  end

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      matched <= 1'b0;
      gnt_output <= '0;
    end else begin
      matched <= matched_next;
      gnt_output <= output_next;
    end
  end

  always_ff @(posedge match_clk) begin
    accepted_key <= key_next;
  end

  // pending update after the commit, shared by the row's groups
  always_comb begin
    pending_lead = committed_lead(pending_value, step, close_bin, close_drop);
    pending_bin = pending_value[TAG_WIDTH-1:BIN_LSB];
  end

  // class choice for the grant
  always_comb begin
    chosen_states = backlog_state[gnt_output];
    chosen_pointer = class_pointer[gnt_output];
    choice_class = chosen_pointer;
    choice_found = 1'b0;
    for (int offset = 0; offset < CLASSES; offset++) begin
      candidate = chosen_pointer + 2'(offset);
      if (!choice_found && chosen_states[candidate] != BACKLOG_EMPTY) begin
        choice_class = candidate;
        choice_found = 1'b1;
      end
    end
    choice_fresh = fresh[gnt_output] || choice_class != chosen_pointer;
  end

  // grant and service
  // The class and fresh bit load only for a grant, since the top and the SRAM port read
  // them only with one.
  always_comb begin
    grant_next = commit && matched;
    class_next = gnt_class;
    service_next = service_valid && !result_valid;
    fresh_next = service_fresh;
    if (commit) begin
      service_next = matched;
    end
    if (commit && matched) begin
      class_next = choice_class;
      fresh_next = choice_fresh;
    end
  end

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_class <= '0;
      service_valid <= 1'b0;
      service_fresh <= 1'b0;
    end else begin
      gnt_valid <= grant_next;
      gnt_class <= class_next;
      service_valid <= service_next;
      service_fresh <= fresh_next;
    end
  end

  // pending update from the service result
  // The served VOQ's lead after the commit is formed here from its accepted key, which
  // is its lead before the commit, so the row needs no read port on its 32 leads.
  always_comb begin
    served_pending = pending_valid && pending_output == gnt_output;
  end

  always_comb begin
    if (!(commit && matched)) begin
      lead_next = served_lead;
    end else if (served_pending) begin
      lead_next = pending_lead;
    end else begin
      lead_next = committed_lead(accepted_key, step, close_bin, close_drop);
    end
  end

  always_ff @(posedge match_clk) begin
    served_lead <= lead_next;
  end

  always_comb begin
    pending_sum = {1'b0, served_lead} + (TAG_WIDTH + 1)'(result_increment);
    if (result_valid) begin
      pending_next = 1'b1;
      pending_output_next = gnt_output;
      pending_value_next = pending_sum[TAG_WIDTH] ? '1 : pending_sum[TAG_WIDTH-1:0];
    end else begin
      pending_next = pending_valid && !commit;
      pending_output_next = pending_output;
      pending_value_next = pending_value;
    end
  end

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  always_ff @(posedge match_clk) begin
    pending_output <= pending_output_next;
    pending_value <= pending_value_next;
  end

  // VOQ groups
  for (genvar m = 0; m < GROUPS; m++) begin : g_group
    sch_voq_group u_group (
      .clk            (row_clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .group_index    (2'(m)),
      .commit         (commit),
      .step           (step),
      .close_bin      (close_bin),
      .close_drop     (close_drop),
      .pending_valid  (pending_valid),
      .pending_output (pending_output),
      .pending_lead   (pending_lead),
      .served         (commit && matched),
      .service_output (gnt_output),
      .service_class  (choice_class),
      .arrival_valid  (arrival_valid),
      .arrival_output (arrival_output),
      .arrival_class  (arrival_class),
      .result_valid   (result_valid),
      .result_class   (gnt_class),
      .result_state   (result_state),
      .result_advance (result_advance),
      .leads          (leads[GROUP_VOQS*m +: GROUP_VOQS]),
      .backlog_state  (backlog_state[GROUP_VOQS*m +: GROUP_VOQS]),
      .class_pointer  (class_pointer[GROUP_VOQS*m +: GROUP_VOQS]),
      .fresh          (fresh[GROUP_VOQS*m +: GROUP_VOQS]),
      .backlogged     (backlogged[GROUP_VOQS*m +: GROUP_VOQS]),
      .lead_active    (lead_active[m]),
      .group_write    (group_write[m])
    );
  end

  // Closure check. Group gates open only at the commit or with a service result, so the
  // gate in front of them is shut in every other cycle.
  group_front_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!commit && !result_valid)) === 1'b1 |-> (|group_write) !== 1'b1);

  always_comb begin
    row_busy = |lead_active || pending_valid || matched || service_valid || gnt_valid;
  end

  // invariants
  served_queue_backlogged : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit && matched |-> choice_found);

  served_lead_matches : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    result_valid |-> served_lead == leads[gnt_output]);

  // At a commit that closes a gap, no lead or pending update that the commit takes lies
  // in the closed bins, from c - drop - 1 to c - 1, so the drop keeps every order.
  logic [BIN_WIDTH-1:0] gap_low;
  logic                 base_in_gap;

  always_comb begin
    logic [BIN_WIDTH-1:0] base_bin;
    gap_low = close_bin - close_drop - BIN_WIDTH'(1);
    base_in_gap = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      base_bin = (pending_valid && pending_output == 5'(j)) ? pending_bin : leads[j][TAG_WIDTH-1:BIN_LSB];
      if (base_bin >= gap_low && base_bin < close_bin) begin
        base_in_gap = 1'b1;
      end
    end
  end

  closing_gap_empty : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit && close_drop != '0 |-> !base_in_gap);

endmodule
