// SRAM port of two inputs: class-queue words for services, arrivals and configuration.
// Every operation is a read, a capture one cycle later, a new word computed in the
// cycle after that and a write three cycles after the read, each in its fixed phase.
// The port also writes the default word to every address during the sweep. All SRAM
// pins come from registers.
module sch_memory_port
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [SLOT_CYCLES-1:0]              phase,

  // initialization sweep
  input  logic                                sweep_valid,
  input  logic [7:0]                          sweep_address,

  // services of the first (0) and second (1) input
  input  logic                                first_matched,
  input  logic [1:0]                          first_choice_class,
  input  logic [1:0]                          service_valid,
  input  logic [1:0][4:0]                     service_output,
  input  logic [1:0][1:0]                     service_class,
  input  logic [1:0]                          service_fresh,

  // arrivals, valid in phase 1
  input  logic [1:0]                          arrival_valid,
  input  logic [1:0][4:0]                     arrival_output,
  input  logic [1:0][1:0]                     arrival_class,

  // configuration access
  input  logic                                config_read,
  input  logic                                config_active,
  input  logic                                config_write,
  input  logic [1:0]                          config_field,
  input  logic [7:0]                          config_address,
  input  logic [CFG_DATA_WIDTH-1:0]           config_data,
  output logic [CFG_DATA_WIDTH-1:0]           config_value,

  // service results
  output logic [1:0]                          result_valid,
  output logic [1:0]                          result_state,
  output logic                                result_advance,
  output logic [INCREMENT_WIDTH-1:0]          result_increment,

  output logic                                overflow,
  output logic                                port_busy,

  // SRAM
  output logic                                mem_ce,
  output logic                                mem_we,
  output logic [7:0]                          mem_addr,
  output logic [31:0]                         mem_wdata,
  input  logic [31:0]                         mem_rdata
);

  localparam logic [31:0] DEFAULT_WORD = {
    COUNT_WIDTH'(0),
    CREDIT_WIDTH'(0),
    QUANTUM_WIDTH'(DEFAULT_QUANTUM),
    INCREMENT_WIDTH'(DEFAULT_INCREMENT)
  };

  logic [1:0]                          arrival_pending;
  logic [1:0][4:0]                     arrival_latched_output;
  logic [1:0][1:0]                     arrival_latched_class;
  logic [1:0][7:0]                     service_address;
  logic [1:0][7:0]                     arrival_address;
  logic [1:0]                          arrival_same;
  logic                                read_pending;
  logic                                forward_capture;
  logic [31:0]                         captured;
  logic                                forward_operand;
  logic [31:0]                         operand;
  logic [COUNT_WIDTH-1:0]              count;
  logic [CREDIT_WIDTH-1:0]             credit;
  logic [QUANTUM_WIDTH-1:0]            quantum;
  logic [INCREMENT_WIDTH-1:0]          increment;
  logic                                second;
  logic [COUNT_WIDTH-1:0]              count_less;
  logic [CREDIT_WIDTH-1:0]             credit_less;
  logic                                empty_after;
  logic                                one_after;
  logic [31:0]                         service_word;
  logic                                count_full;
  logic [31:0]                         arrival_word;
  logic [31:0]                         config_word;
  logic                                next_ce;
  logic                                next_we;
  logic [7:0]                          next_addr;
  logic [31:0]                         next_wdata;
  logic                                port_front_clk;
  logic                                port_clk;
  logic                                port_enable;
  logic [1:0]                          pending_next;
  logic [1:0][4:0]                     latched_output_next;
  logic [1:0][1:0]                     latched_class_next;
  logic                                read_pending_next;
  logic [31:0]                         captured_next;
  logic                                ce_next;
  logic                                we_next;
  logic [7:0]                          addr_next;
  logic [31:0]                         wdata_next;

  // The checks start once a reset has been seen, since the state is arbitrary until
  // then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // port gate
  // The port is clocked around its accesses: while the chip enable is high or is about to
  // be, while read data is captured, and when an arrival is latched. The sweep keeps the
  // chip enable high, so the cycle after its last write is also covered.
  always_comb begin
    port_enable = !rst_n || mem_ce || next_ce || read_pending || phase[1] && |arrival_valid;
  end

  // A front gate with the same enable keeps the port registers two gates deep, as every
  // register of the tile is, so that the tree needs no padding.
  sch_clock_gate u_port_front_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gated_clk   (port_front_clk)
  );

  sch_clock_gate u_port_gate (
    .clk         (port_front_clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  port_gate_holds : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !port_enable |-> {pending_next, latched_output_next, latched_class_next, read_pending_next, captured_next, ce_next, we_next, addr_next, wdata_next}
                     === {arrival_pending, arrival_latched_output, arrival_latched_class, read_pending, captured, mem_ce, mem_we, mem_addr, mem_wdata});

  // arrivals latched for their operations
  // Each input latches only its own arrival, so a port without arrivals keeps its clock
  // stopped in phase 1.
  always_comb begin
    pending_next = arrival_pending;
    if (phase[1]) begin
      pending_next = arrival_valid;
    end else begin
      if (phase[6]) begin
        pending_next[0] = 1'b0;
      end
      if (phase[10]) begin
        pending_next[1] = 1'b0;
      end
    end
    for (int x = 0; x < 2; x++) begin
      if (phase[1] && arrival_valid[x]) begin
        latched_output_next[x] = arrival_output[x];
        latched_class_next[x] = arrival_class[x];
      end else begin
        latched_output_next[x] = arrival_latched_output[x];
        latched_class_next[x] = arrival_latched_class[x];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      arrival_pending <= '0;
    end else begin
      arrival_pending <= pending_next;
    end
  end

  always_ff @(posedge port_clk) begin
    arrival_latched_output <= latched_output_next;
    arrival_latched_class <= latched_class_next;
  end

  // word addresses
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      service_address[x] = {1'(x), service_output[x], service_class[x]};
      arrival_address[x] = {1'(x), arrival_latched_output[x], arrival_latched_class[x]};
      arrival_same[x] = arrival_pending[x] && arrival_address[x] == service_address[x];
    end
  end

  // read capture
  // The first input's arrival is read in phase 4, before the write of its service
  // lands in phase 5, so a word that both touch is taken from the write instead.
  always_comb begin
    forward_capture = phase[5] && mem_ce && mem_we && mem_addr == arrival_address[0];
  end

  always_comb begin
    read_pending_next = mem_ce && !mem_we;
    if (!read_pending) begin
      captured_next = captured;
    end else if (forward_capture) begin
      captured_next = mem_wdata;
    end else begin
      captured_next = mem_rdata;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
    end
  end

  always_ff @(posedge port_clk) begin
    captured <= captured_next;
  end

  // operand fields
  // The configuration access computes while the second arrival's write is on the
  // pins, so a word that both touch is taken from that write.
  always_comb begin
    forward_operand = phase[11] && mem_ce && mem_we && mem_addr == config_address;
    operand = forward_operand ? mem_wdata : captured;
    count = operand[COUNT_LSB +: COUNT_WIDTH];
    credit = operand[CREDIT_LSB +: CREDIT_WIDTH];
    quantum = operand[QUANTUM_LSB +: QUANTUM_WIDTH];
    increment = operand[INCREMENT_WIDTH-1:0];
  end

  // service
  always_comb begin
    second = phase[5];
    count_less = count - COUNT_WIDTH'(1);
    credit_less = (service_fresh[second] ? quantum : credit) - CREDIT_WIDTH'(1);
    empty_after = count_less == '0 && !arrival_same[second];
    one_after = count_less == COUNT_WIDTH'(1) && !arrival_same[second] || count_less == '0 && arrival_same[second];
    if (empty_after) begin
      result_state = BACKLOG_EMPTY;
    end else if (one_after) begin
      result_state = BACKLOG_ONE;
    end else begin
      result_state = BACKLOG_MANY;
    end
    result_advance = credit_less == '0 || empty_after;
    result_increment = increment;
    result_valid[0] = phase[4] && service_valid[0];
    result_valid[1] = phase[5] && service_valid[1];
    service_word = {count_less, credit_less, quantum, increment};
  end

  // arrival
  always_comb begin
    count_full = &count;
    if (count_full) begin
      arrival_word = operand;
    end else begin
      arrival_word = {count + COUNT_WIDTH'(1), credit, quantum, increment};
    end
    overflow = count_full && (phase[6] && arrival_pending[0] || phase[10] && arrival_pending[1]);
  end

  // configuration
  always_comb begin
    case (config_field)
      2'd0: config_value = CFG_DATA_WIDTH'(quantum);
      2'd1: config_value = CFG_DATA_WIDTH'(increment);
      2'd2: config_value = CFG_DATA_WIDTH'(count);
      default: config_value = CFG_DATA_WIDTH'(credit);
    endcase
    if (config_field == 2'd0) begin
      config_word = {count, credit, config_data[QUANTUM_WIDTH-1:0], increment};
    end else begin
      config_word = {count, credit, quantum, config_data[INCREMENT_WIDTH-1:0]};
    end
  end

  // operation table
  always_comb begin
    next_ce = 1'b0;
    next_we = 1'b0;
    next_addr = '0;
    next_wdata = '0;
    if (sweep_valid) begin
      next_ce = 1'b1;
      next_we = 1'b1;
      next_addr = sweep_address;
      next_wdata = DEFAULT_WORD;
    end else if (phase[1]) begin
      next_ce = first_matched;
      next_addr = {1'b0, service_output[0], first_choice_class};
    end else if (phase[2]) begin
      next_ce = service_valid[1];
      next_addr = service_address[1];
    end else if (phase[3]) begin
      next_ce = arrival_pending[0];
      next_addr = arrival_address[0];
    end else if (phase[4]) begin
      next_ce = service_valid[0];
      next_we = 1'b1;
      next_addr = service_address[0];
      next_wdata = service_word;
    end else if (phase[5]) begin
      next_ce = service_valid[1];
      next_we = 1'b1;
      next_addr = service_address[1];
      next_wdata = service_word;
    end else if (phase[6]) begin
      next_ce = arrival_pending[0];
      next_we = 1'b1;
      next_addr = arrival_address[0];
      next_wdata = arrival_word;
    end else if (phase[7]) begin
      next_ce = arrival_pending[1];
      next_addr = arrival_address[1];
    end else if (phase[8]) begin
      next_ce = config_read;
      next_addr = config_address;
    end else if (phase[10]) begin
      next_ce = arrival_pending[1];
      next_we = 1'b1;
      next_addr = arrival_address[1];
      next_wdata = arrival_word;
    end else if (phase[11]) begin
      next_ce = config_active && config_write;
      next_we = 1'b1;
      next_addr = config_address;
      next_wdata = config_word;
    end
  end

  // SRAM pins
  always_comb begin
    ce_next = next_ce;
    we_next = next_ce && next_we;
    addr_next = next_ce ? next_addr : mem_addr;
    wdata_next = we_next ? next_wdata : mem_wdata;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= ce_next;
      mem_we <= we_next;
    end
  end

  always_ff @(posedge port_clk) begin
    mem_addr <= addr_next;
    mem_wdata <= wdata_next;
  end

  always_comb begin
    port_busy = |arrival_pending || mem_ce || read_pending;
  end

  // invariants
  served_word_counted : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    |result_valid |-> count != '0);

endmodule
