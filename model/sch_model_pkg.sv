// Slot-accurate reference model of the Desna-SCH scheduler
package sch_model_pkg;

  import sch_pkg::*;

  localparam int MAX_COUNT = (1 << COUNT_WIDTH) - 1;
  localparam int MAX_INCREMENT = (1 << (TAG_WIDTH - 2)) - 1;
  localparam longint TAG_RANGE = longint'(1) << TAG_WIDTH;
  localparam longint HALF_RANGE = TAG_RANGE / 2;

  // what the pins carry in a slot's xbar_load cycle, invalid lanes zero
  typedef struct packed {
    logic [PORTS-1:0]   gnt_valid;
    logic [PORTS*5-1:0] gnt_output;
    logic [PORTS*2-1:0] gnt_class;
    logic [PORTS-1:0]   xbar_valid;
    logic [PORTS*5-1:0] xbar_input;
  } slot_pins_t;

  typedef struct {
    bit valid;
    int destination;
    int traffic_class;
  } arrival_t;

  // a request or a grant at a node of a tree
  typedef struct {
    bit     valid;
    longint key;
    int     rank;
    longint tag;
    int     index;
  } operand_t;

  typedef struct {
    int input_port;
    int output_port;
    int traffic_class;
    int field;
  } queue_address_t;

  function automatic queue_address_t decode_address(int index);
    queue_address_t address;
    address.input_port    = (index >> 9) & 31;
    address.output_port   = (index >> 4) & 31;
    address.traffic_class = (index >> 2) & 3;
    address.field         = index & 3;
    return address;
  endfunction

  class sch_model;

    // class-queue words
    int count     [PORTS][PORTS][CLASSES];
    int credit    [PORTS][PORTS][CLASSES];
    int quantum   [PORTS][PORTS][CLASSES];
    int increment [PORTS][PORTS][CLASSES];

    // per-VOQ round robin state
    int pointer [PORTS][PORTS];
    bit fresh   [PORTS][PORTS];

    // unbounded finish tags and the shared virtual time
    longint tag [PORTS][PORTS];
    longint virtual_time;

    // grants of the last evaluated slot, served in the next one
    bit grant_valid  [PORTS];
    int grant_output [PORTS];
    int grant_class  [PORTS];

    int slot;
    bit overflow_seen [TILES];
    string errors[$];

    // Figures of the tag arithmetic. Distances are those of the unbounded tags of two
    // valid operands that meet at a node, wraps count the commits of a backlogged VOQ
    // whose lead passes 2^W or 0, and a reduction counts as shaped when a plain scan in
    // index order would pick another winner.
    longint max_distance;
    longint wide_meetings;
    longint wrapped_leads;
    longint shaped_reductions;

    function new();
      reset();
    endfunction

    // state left by the initialization sweep
    function void reset();
      virtual_time = 0;
      for (int i = 0; i < PORTS; i++) begin
        grant_valid[i] = 0;
        grant_output[i] = 0;
        grant_class[i] = 0;
        for (int j = 0; j < PORTS; j++) begin
          tag[i][j] = 0;
          pointer[i][j] = 0;
          fresh[i][j] = 1;
          for (int c = 0; c < CLASSES; c++) begin
            count[i][j][c] = 0;
            credit[i][j][c] = 0;
            quantum[i][j][c] = DEFAULT_QUANTUM;
            increment[i][j][c] = DEFAULT_INCREMENT;
          end
        end
      end
      for (int t = 0; t < TILES; t++) overflow_seen[t] = 0;
      slot = 0;
      max_distance = 0;
      wide_meetings = 0;
      wrapped_leads = 0;
      shaped_reductions = 0;
    endfunction

    function void note_error(string message);
      errors.push_back($sformatf("model, slot %0d: %s", slot, message));
    endfunction

    static function longint modulo(longint value);
      return value & (TAG_RANGE - 1);
    endfunction

    function longint lead(int i, int j);
      return modulo(tag[i][j] - virtual_time);
    endfunction

    // serial order of keys, the lower rank first between keys equal or half the range apart
    static function bit comes_before(operand_t a, operand_t b);
      longint difference = modulo(a.key - b.key);
      if (difference == 0 || difference == HALF_RANGE) return a.rank < b.rank;
      return difference > HALF_RANGE;
    endfunction

    function operand_t node(operand_t left, operand_t right);
      if (left.valid && right.valid) begin
        longint distance = left.tag > right.tag ? left.tag - right.tag : right.tag - left.tag;
        if (distance > max_distance) max_distance = distance;
        if (distance >= HALF_RANGE) wide_meetings++;
      end
      if (right.valid && (!left.valid || comes_before(right, left))) return right;
      return left;
    endfunction

    // binary tree over the 32 operands in index order, pairs first
    function operand_t reduce(operand_t leaves[PORTS]);
      operand_t level[PORTS];
      operand_t scan;
      level = leaves;
      for (int width = PORTS / 2; width >= 1; width /= 2)
        for (int k = 0; k < width; k++) level[k] = node(level[2 * k], level[2 * k + 1]);

      scan = leaves[0];
      for (int k = 1; k < PORTS; k++)
        if (leaves[k].valid && (!scan.valid || comes_before(leaves[k], scan))) scan = leaves[k];
      if (scan.valid && scan.index != level[0].index) shaped_reductions++;
      return level[0];
    endfunction

    function bit backlogged(int i, int j);
      for (int c = 0; c < CLASSES; c++)
        if (count[i][j][c] != 0) return 1;
      return 0;
    endfunction

    // configuration operations, applied at the place of the slot's configuration access
    function void write_quantum(int i, int j, int c, int value);
      quantum[i][j][c] = value;
    endfunction

    function void write_increment_word(int i, int j, int c, int value);
      increment[i][j][c] = value;
    endfunction

    function int read_field(int index);
      queue_address_t address = decode_address(index);
      int i = address.input_port;
      int j = address.output_port;
      int c = address.traffic_class;
      case (address.field)
        0: return quantum[i][j][c];
        1: return increment[i][j][0];
        2: return count[i][j][c];
        default: return credit[i][j][c];
      endcase
    endfunction

    // Evaluates one slot from its arrivals: the previous slot's services, the
    // arrivals, the three iterations, the commit of the tags and the class choice for
    // this slot's grants. Returns the tiles that dropped an arrival.
    function bit [TILES-1:0] run_slot(input arrival_t arrivals[PORTS], output slot_pins_t pins);
      int  served_class [PORTS];
      int  served_output [PORTS];
      int  new_credit [PORTS];
      longint next_tag [PORTS][PORTS];
      longint key [PORTS][PORTS];
      bit  request [PORTS][PORTS];
      int  input_match [PORTS];
      int  output_match [PORTS];
      int  output_grant [PORTS];
      int  slot_pointer = slot % PORTS;
      longint smallest_key = -1;
      longint step;
      bit [TILES-1:0] dropped = '0;

      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++)
          next_tag[i][j] = tag[i][j];

      // services of the previous slot's grants
      for (int i = 0; i < PORTS; i++) begin
        served_class[i] = -1;
        if (grant_valid[i]) begin
          int j = grant_output[i];
          int c = grant_class[i];
          bit fresh_service = fresh[i][j] || (c != pointer[i][j]);
          if (count[i][j][c] == 0) note_error($sformatf("service of empty class queue (%0d, %0d, %0d)", i, j, c));
          else count[i][j][c]--;
          new_credit[i] = (fresh_service ? quantum[i][j][c] : credit[i][j][c]) - 1;
          if (new_credit[i] < 0) begin
            note_error($sformatf("credit below zero at (%0d, %0d, %0d)", i, j, c));
            new_credit[i] = 0;
          end
          credit[i][j][c] = new_credit[i];
          served_class[i] = c;
          served_output[i] = j;

          // The serial order holds only while two VOQs served back to back on one tag
          // stay within half the range, which the increment's bound ensures.
          if (increment[i][j][c] < 1 || increment[i][j][c] > MAX_INCREMENT)
            note_error($sformatf("service of VOQ (%0d, %0d) with increment %0d", i, j, increment[i][j][c]));
          next_tag[i][j] = tag[i][j] + increment[i][j][c];
        end
      end

      // arrivals, on top of the services
      for (int i = 0; i < PORTS; i++) begin
        if (arrivals[i].valid) begin
          int j = arrivals[i].destination;
          int c = arrivals[i].traffic_class;
          if (count[i][j][c] >= MAX_COUNT) begin
            dropped[i / TILE_INPUTS] = 1;
            overflow_seen[i / TILE_INPUTS] = 1;
          end else begin
            count[i][j][c]++;
          end
        end
      end

      // pointer and fresh bit of each service, against the count left after the arrivals
      for (int i = 0; i < PORTS; i++) begin
        if (served_class[i] >= 0) begin
          int j = served_output[i];
          int c = served_class[i];
          if (new_credit[i] == 0 || count[i][j][c] == 0) begin
            pointer[i][j] = (c + 1) % CLASSES;
            fresh[i][j] = 1;
          end else begin
            pointer[i][j] = c;
            fresh[i][j] = 0;
          end
        end
      end

      // requests and keys
      for (int i = 0; i < PORTS; i++) begin
        input_match[i] = -1;
        output_match[i] = -1;
        for (int j = 0; j < PORTS; j++) begin
          request[i][j] = backlogged(i, j);
          key[i][j] = lead(i, j);
        end
      end

      // request, grant and accept, three times
      for (int iteration = 0; iteration < 3; iteration++) begin
        for (int j = 0; j < PORTS; j++) begin
          operand_t leaves [PORTS];
          operand_t root;
          output_grant[j] = -1;
          if (output_match[j] >= 0) continue;
          for (int i = 0; i < PORTS; i++) begin
            leaves[i].valid = input_match[i] < 0 && request[i][j];
            leaves[i].key = key[i][j];
            leaves[i].rank = i ^ ((slot_pointer + j) % PORTS);
            leaves[i].tag = tag[i][j];
            leaves[i].index = i;
          end
          root = reduce(leaves);
          if (!root.valid) continue;
          output_grant[j] = root.index;
          if (iteration == 0 && (smallest_key < 0 || root.key < smallest_key)) smallest_key = root.key;
        end
        for (int i = 0; i < PORTS; i++) begin
          operand_t leaves [PORTS];
          operand_t chosen;
          if (input_match[i] >= 0) continue;
          for (int j = 0; j < PORTS; j++) begin
            leaves[j].valid = output_grant[j] == i;
            leaves[j].key = key[i][j];
            leaves[j].rank = j ^ ((slot_pointer + i) % PORTS);
            leaves[j].tag = tag[i][j];
            leaves[j].index = j;
          end
          chosen = reduce(leaves);
          if (chosen.valid) begin
            input_match[i] = chosen.index;
            output_match[chosen.index] = i;
          end
        end
      end

      // Commit. A backlogged VOQ keeps its tag and update, and an idle one starts from
      // the next virtual time unless it still lies ahead of the step.
      step = smallest_key > 1 ? smallest_key : 1;
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) begin
          longint base = key[i][j] + next_tag[i][j] - tag[i][j];
          if (request[i][j]) begin
            if (base >= TAG_RANGE || base < step) wrapped_leads++;
          end else begin
            longint ahead = modulo(base);
            if (ahead >= HALF_RANGE || ahead < step) next_tag[i][j] = virtual_time + step;
          end
        end
      virtual_time += step;
      tag = next_tag;

      // class choice for this slot's grants
      pins = '0;
      for (int i = 0; i < PORTS; i++) begin
        grant_valid[i] = 0;
        if (input_match[i] >= 0) begin
          int j = input_match[i];
          int c = -1;
          for (int step = 0; step < CLASSES; step++) begin
            int candidate = (pointer[i][j] + step) % CLASSES;
            if (c < 0 && count[i][j][candidate] != 0) c = candidate;
          end
          grant_valid[i] = 1;
          grant_output[i] = j;
          grant_class[i] = c;
          pins.gnt_valid[i] = 1;
          pins.gnt_output[5*i +: 5] = j[4:0];
          pins.gnt_class[2*i +: 2] = c[1:0];
          pins.xbar_valid[j] = 1;
          pins.xbar_input[5*j +: 5] = i[4:0];
        end
      end

      slot++;
      return dropped;
    endfunction

  endclass

endpackage
