// Eight VOQs of one input, with their tag leads, class backlog states, class pointers
// and fresh bits. At the tag commit in phase 1 each lead, or its pending update, drops by
// the slot's step, and by the closing drop where it lies at or above the closed gap, and
// is held at 0. The backlog states take the previous slot's grant and this slot's arrival
// in the same cycle. The SRAM result of a service later sets the served class, pointer
// and fresh bit.
module sch_voq_group
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [1:0]                          group_index,

  // tag commit
  input  logic                                commit,
  input  logic [TAG_WIDTH-1:0]                step,
  input  logic [BIN_WIDTH-1:0]                close_bin,
  input  logic [BIN_WIDTH-1:0]                close_drop,
  input  logic                                pending_valid,
  input  logic [4:0]                          pending_output,
  input  logic [TAG_WIDTH-1:0]                pending_lead,

  // grant of the previous slot and arrival of this slot, both in phase 1
  input  logic                                served,
  input  logic [4:0]                          service_output,
  input  logic [1:0]                          service_class,
  input  logic                                arrival_valid,
  input  logic [4:0]                          arrival_output,
  input  logic [1:0]                          arrival_class,

  // service result from the SRAM, for the VOQ at service_output
  input  logic                                result_valid,
  input  logic [1:0]                          result_class,
  input  logic [1:0]                          result_state,
  input  logic                                result_advance,

  output logic [GROUP_VOQS-1:0][TAG_WIDTH-1:0]    leads,
  output logic [GROUP_VOQS-1:0][CLASSES-1:0][1:0] backlog_state,
  output logic [GROUP_VOQS-1:0][1:0]              class_pointer,
  output logic [GROUP_VOQS-1:0]                   fresh,
  output logic [GROUP_VOQS-1:0]                   backlogged,
  output logic                                    lead_active,
  output logic                                    group_write
);

  logic                                         lead_clk;
  logic                                         state_clk;
  logic                                         lead_enable;
  logic                                         state_enable;
  logic [GROUP_VOQS-1:0][4:0]                   voq_output;
  logic [GROUP_VOQS-1:0]                        lead_nonzero;
  logic [GROUP_VOQS-1:0]                        pending_hit;
  logic [GROUP_VOQS-1:0][TAG_WIDTH-1:0]         lead_next;
  logic [GROUP_VOQS-1:0]                        service_hit;
  logic [GROUP_VOQS-1:0]                        arrival_hit;
  logic [GROUP_VOQS-1:0]                        result_hit;
  logic [GROUP_VOQS-1:0][CLASSES-1:0][1:0]      after_service;
  logic [GROUP_VOQS-1:0][CLASSES-1:0][1:0]      state_next;
  logic [1:0]                                   pointer_next;

  // lead commit
  // The row forms the committed pending update once for its 32 VOQs, so a VOQ with one
  // only selects it.
  always_comb begin
    for (int v = 0; v < GROUP_VOQS; v++) begin
      voq_output[v] = {group_index, 3'(v)};
      lead_nonzero[v] = |leads[v];
      pending_hit[v] = pending_valid && pending_output == voq_output[v];
      if (pending_hit[v]) begin
        lead_next[v] = pending_lead;
      end else begin
        lead_next[v] = committed_lead(leads[v], step, close_bin, close_drop);
      end
    end
  end

  // backlog states
  always_comb begin
    for (int v = 0; v < GROUP_VOQS; v++) begin
      service_hit[v] = served && service_output == voq_output[v];
      arrival_hit[v] = arrival_valid && arrival_output == voq_output[v];
      result_hit[v] = result_valid && service_output == voq_output[v];
      backlogged[v] = |backlog_state[v];
      for (int c = 0; c < CLASSES; c++) begin
        after_service[v][c] = backlog_state[v][c];
        if (service_hit[v] && service_class == 2'(c) && backlog_state[v][c] == BACKLOG_ONE) begin
          after_service[v][c] = BACKLOG_EMPTY;
        end
        state_next[v][c] = after_service[v][c];
        if (arrival_hit[v] && arrival_class == 2'(c)) begin
          state_next[v][c] = (after_service[v][c] == BACKLOG_EMPTY) ? BACKLOG_ONE : BACKLOG_MANY;
        end
        if (result_hit[v] && result_class == 2'(c)) begin
          state_next[v][c] = result_state;
        end
      end
    end
  end

  always_comb begin
    pointer_next = result_advance ? result_class + 2'd1 : result_class;
  end

  // group gates
  // Leads and states have separate gates and no hold path. The lead gate opens only at
  // a commit that finds a non-zero lead or a pending update, since a zero lead reloads
  // as zero, backlogged or not. The state of a VOQ that no event addresses reloads as it
  // was.
  always_comb begin
    lead_active = |lead_nonzero || |backlogged;
    lead_enable = commit && (|lead_nonzero || |pending_hit);
    state_enable = |service_hit || |arrival_hit || |result_hit;
    group_write = lead_enable || state_enable;
  end

  sch_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (!rst_n || lead_enable),
    .test_enable (test_mode),
    .gated_clk   (lead_clk)
  );

  sch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (!rst_n || state_enable),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  // Closure checks. They run on the row's gated clock, which is enough, because a group
  // gate cannot pass an edge while the gate in front of it is shut. The lead gate opens
  // only at a commit that finds a non-zero lead or a pending update in the group, and the
  // state gate only for an arrival, service or result to one of its VOQs.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!rst_n && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  lead_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!commit || leads == '0 && !(pending_valid && pending_output[4:3] == group_index))) === 1'b1
      |-> lead_enable !== 1'b1);

  // a commit that leaves the gate shut changes no lead
  lead_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    commit && !lead_enable |-> lead_next === leads);

  state_gate_closed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 1'b1)
    (rst_n === 1'b1 && checks_armed === 1'b1 && (!(served && service_output[4:3] == group_index) && !(arrival_valid && arrival_output[4:3] == group_index)
    && !(result_valid && service_output[4:3] == group_index))) === 1'b1 |-> state_enable !== 1'b1);

  // A service result moves a class queue only between one and many, never to or from
  // empty, so a VOQ's backlog bit holds from the request phase to the grant phase. The
  // accept stages' gates open only for an input that still requests in the grant phase.
  logic result_moves_backlog;

  always_comb begin
    result_moves_backlog = 1'b0;
    for (int v = 0; v < GROUP_VOQS; v++) begin
      if (result_hit[v] && (backlog_state[v][result_class] == BACKLOG_EMPTY) != (result_state == BACKLOG_EMPTY)) begin
        result_moves_backlog = 1'b1;
      end
    end
  end

  result_keeps_backlog : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !result_moves_backlog);

  // leads
  always_ff @(posedge lead_clk) begin
    if (!rst_n) begin
      leads <= '0;
    end else begin
      leads <= lead_next;
    end
  end

  // states, pointers and fresh bits
  // Fresh starts set, because the sweep leaves every credit at 0 and the first service
  // of a class must load its quantum.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      backlog_state <= {(GROUP_VOQS * CLASSES){BACKLOG_EMPTY}};
      class_pointer <= '0;
      fresh <= '1;
    end else begin
      backlog_state <= state_next;
      for (int v = 0; v < GROUP_VOQS; v++) begin
        if (result_hit[v]) begin
          class_pointer[v] <= pointer_next;
          fresh[v] <= result_advance;
        end
      end
    end
  end

endmodule
