// Slot-accurate reference model of the Desna-SCH scheduler
package sch_model_pkg;

  import sch_pkg::*;

  localparam int MAX_COUNT = (1 << COUNT_WIDTH) - 1;
  localparam int MAX_INCREMENT = 255;
  localparam longint MAX_LEAD = (longint'(1) << TAG_WIDTH) - 1;
  localparam int BIN_WIDTH = 256;
  localparam int BINS = (1 << TAG_WIDTH) / BIN_WIDTH;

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

  // a request or a grant competing in a reduction
  typedef struct {
    bit     valid;
    longint key;
    int     rank;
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

    // With unbounded set, the model runs the same slots on tags without limits: the
    // lead is then T - G, negative for a VOQ that trails G, and nothing is held or
    // closed. The bench judges shares against this one and compares the pins with
    // the other.
    bit unbounded;

    // class-queue words
    int count     [PORTS][PORTS][CLASSES];
    int credit    [PORTS][PORTS][CLASSES];
    int quantum   [PORTS][PORTS][CLASSES];
    int increment [PORTS][PORTS][CLASSES];

    // per-VOQ round robin state
    int pointer [PORTS][PORTS];
    bit fresh   [PORTS][PORTS];

    // leads, which are the keys, and G as the sum of the steps
    longint lead [PORTS][PORTS];
    longint virtual_time;

    // grants of the last evaluated slot, served in the next one
    bit grant_valid  [PORTS];
    int grant_output [PORTS];
    int grant_class  [PORTS];

    int slot;
    bit overflow_seen [TILES];
    string errors[$];

    // Figures of the tag arithmetic: the widest spread of keys that competed in one
    // reduction, commits that held a backlogged lead at 0, pending updates held at
    // the top, and commits that closed a gap with the largest drop among them.
    longint max_distance;
    longint bottom_holds;
    longint top_holds;
    longint closings;
    longint largest_drop;
    longint highest_lead;

    function new(bit unbounded = 0);
      this.unbounded = unbounded;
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
          lead[i][j] = 0;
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
      errors.delete();
      slot = 0;
      max_distance = 0;
      bottom_holds = 0;
      top_holds = 0;
      closings = 0;
      largest_drop = 0;
      highest_lead = 0;
    endfunction

    function void note_error(string message);
      errors.push_back($sformatf("model, slot %0d: %s", slot, message));
    endfunction

    // Keys and ranks compared as one plain number. Ranks differ within a reduction,
    // so the smallest request is the same whatever the shape of the tree.
    function operand_t smallest(operand_t leaves[PORTS]);
      operand_t best;
      longint highest = 0;
      best.valid = 0;
      foreach (leaves[k]) begin
        if (!leaves[k].valid) continue;
        if (!best.valid || leaves[k].key > highest) highest = leaves[k].key;
        if (!best.valid || leaves[k].key < best.key || (leaves[k].key == best.key && leaves[k].rank < best.rank))
          best = leaves[k];
      end
      if (best.valid && highest - best.key > max_distance) max_distance = highest - best.key;
      return best;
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
    // arrivals, the three iterations, the commit of the leads and the class choice for
    // this slot's grants. Returns the tiles that dropped an arrival.
    function bit [TILES-1:0] run_slot(input arrival_t arrivals[PORTS], output slot_pins_t pins);
      int  served_class [PORTS];
      int  served_output [PORTS];
      int  new_credit [PORTS];
      longint base [PORTS][PORTS];
      bit  request [PORTS][PORTS];
      int  input_match [PORTS];
      int  output_match [PORTS];
      int  output_grant [PORTS];
      int  slot_pointer = slot % PORTS;
      longint smallest_key = 0;
      bit  any_root = 0;
      longint step;
      longint drop = 0;
      int  closed_from = BINS;
      bit [TILES-1:0] dropped = '0;

      base = lead;

      // services of the previous slot's grants, each forming its pending update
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

          if (increment[i][j][c] < 1 || increment[i][j][c] > MAX_INCREMENT)
            note_error($sformatf("service of VOQ (%0d, %0d) with increment %0d", i, j, increment[i][j][c]));
          // a service starts from the larger of the tag and the virtual time
          base[i][j] = (lead[i][j] < 0 ? 0 : lead[i][j]) + increment[i][j][c];
          if (!unbounded && base[i][j] > MAX_LEAD) begin
            base[i][j] = MAX_LEAD;
            top_holds++;
          end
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

      for (int i = 0; i < PORTS; i++) begin
        input_match[i] = -1;
        output_match[i] = -1;
        for (int j = 0; j < PORTS; j++) request[i][j] = backlogged(i, j);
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
            leaves[i].key = lead[i][j];
            leaves[i].rank = i ^ ((slot_pointer + j) % PORTS);
            leaves[i].index = i;
          end
          root = smallest(leaves);
          if (!root.valid) continue;
          output_grant[j] = root.index;
          if (iteration == 0) begin
            if (!any_root || root.key < smallest_key) smallest_key = root.key;
            any_root = 1;
          end
        end
        for (int i = 0; i < PORTS; i++) begin
          operand_t leaves [PORTS];
          operand_t chosen;
          if (input_match[i] >= 0) continue;
          for (int j = 0; j < PORTS; j++) begin
            leaves[j].valid = output_grant[j] == i;
            leaves[j].key = lead[i][j];
            leaves[j].rank = j ^ ((slot_pointer + i) % PORTS);
            leaves[j].index = j;
          end
          chosen = smallest(leaves);
          if (chosen.valid) begin
            input_match[i] = chosen.index;
            output_match[chosen.index] = i;
          end
        end
      end
      step = smallest_key > 1 ? smallest_key : 1;

      // Gap closing. A bin counts as occupied for a VOQ's lead even where a pending
      // update replaces it, and so does every bin up to the step's. The lowest occupied
      // bin with two or more empty bins right below it, and everything above, moves down
      // to leave one empty bin.
      if (!unbounded) begin
        bit occupied [BINS];
        int empty_run = 0;
        foreach (occupied[b]) occupied[b] = longint'(b) <= step / BIN_WIDTH;
        for (int i = 0; i < PORTS; i++)
          for (int j = 0; j < PORTS; j++) begin
            occupied[lead[i][j] / BIN_WIDTH] = 1;
            occupied[base[i][j] / BIN_WIDTH] = 1;
          end
        for (int b = 0; b < BINS && closed_from == BINS; b++) begin
          if (!occupied[b]) begin
            empty_run++;
          end else begin
            if (empty_run >= 2) begin
              closed_from = b;
              drop = longint'(empty_run - 1) * BIN_WIDTH;
            end
            empty_run = 0;
          end
        end
        if (drop > 0) begin
          closings++;
          if (drop > largest_drop) largest_drop = drop;
        end
      end

      // Commit. Unbounded, a backlogged VOQ keeps its tag and an idle one starts no
      // lower than the new G. Otherwise no lead goes below 0.
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) begin
          longint value = base[i][j] - step;
          if (!unbounded && base[i][j] / BIN_WIDTH >= closed_from) value -= drop;
          if (value < 0 && (!unbounded || !request[i][j])) begin
            if (request[i][j]) bottom_holds++;
            value = 0;
          end
          if (value > highest_lead) highest_lead = value;
          lead[i][j] = value;
        end
      virtual_time += step;

      // class choice for this slot's grants
      pins = '0;
      for (int i = 0; i < PORTS; i++) begin
        grant_valid[i] = 0;
        if (input_match[i] >= 0) begin
          int j = input_match[i];
          int c = -1;
          for (int offset = 0; offset < CLASSES; offset++) begin
            int candidate = (pointer[i][j] + offset) % CLASSES;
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
