// Tile resets, readiness and the slot counters
//
// The tiles are held in reset by a register of their own while the scheduler is in
// reset or BIST owns the SRAMs. Once every tile has finished its sweep we set ready and
// start the phase counter in phase 15, so the first slot_sync comes right before slot 0.
// The decoded phase flags, and the windows in which the top's clock gates open, are
// registered here, one cycle ahead, for the rest of the top. The closing stages decode
// the phase register itself, which adds no register on the free clock. Each tile gets
// its own copy of the phase and pointer registers, loaded from the same next values, so
// that the copy can sit next to the tile's pins.
module sch_slot_control
  import sch_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       bist_running,
  input  logic [TILES-1:0]           tile_ready,

  // tile resets, one register per tile on the free-running clock
  output logic [TILES-1:0]           tile_reset_n,

  output logic                       ready,
  output logic                       ready_rise,

  // scheduler reset, held on until the tiles' outputs have cleared
  output logic                       reset_window,

  // pointer for the reductions, and the pin
  output logic [4:0]                 slot_pointer,
  output logic                       slot_sync,

  // copies for the tiles
  output logic [TILES-1:0][3:0]      tile_slot_phase,
  output logic [TILES-1:0][4:0]      tile_slot_pointer,

  // phase flags for the top
  output logic                       arrival_phase,
  output logic                       root_phase,
  output logic                       accept_phase,
  output logic                       result_phase,
  output logic                       step_phase,
  output logic                       map_phase,
  output logic                       merge_phase,
  output logic                       gap_phase,
  output logic                       close_phase,

  // clock gate windows for the top
  output logic                       node_window,
  output logic                       winner_window,
  output logic                       key_phase,
  output logic                       key_window
);

  logic       ready_next;
  logic       released;
  logic       released_last;
  logic       tiles_ready;
  logic [3:0] slot_phase;
  logic [3:0] phase_next;
  logic [4:0] pointer_next;
  logic       matching;

  // tile resets, and a local copy of their state
  always_ff @(posedge clk) begin
    tile_reset_n <= {TILES{reset_n && !bist_running}};
    released <= reset_n && !bist_running;
    released_last <= released;
  end

  // The ready bits come from both ends of the strip, so they pass a register of ours
  // first. A tile that still shows ready from before a short reset must not count, so the
  // registered bits count only if the tile resets were released when they were taken.
  always_ff @(posedge clk) begin
    tiles_ready <= &tile_ready;
  end

  assign ready_next = reset_n && released && released_last && tiles_ready;
  assign ready_rise = ready_next && !ready;

  // A tile reset clears the tile's outputs one cycle after the tile reset registers fall,
  // and the top's stages behind them follow a cycle later, so the window closes only once
  // released_last is high again.
  assign reset_window = !reset_n || !released || !released_last;

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // phase and pointer
  assign phase_next = ready ? slot_phase + 4'd1 : 4'd15;

  always_ff @(posedge clk) begin
    slot_phase <= phase_next;
    slot_sync <= ready_next && phase_next == 4'd15;
  end

  always_comb begin
    if (!ready) begin
      pointer_next = 5'd31;
    end else if (slot_phase == 4'd0) begin
      pointer_next = slot_pointer + 5'd1;
    end else begin
      pointer_next = slot_pointer;
    end
  end

  always_ff @(posedge clk) begin
    slot_pointer <= pointer_next;
  end

  // tile copies
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_slot_phase[t] <= phase_next;
      tile_slot_pointer[t] <= pointer_next;
    end
  end

  // Slot 0 has no earlier matching to finish, so accepts and results wait for the
  // first root cycle.
  always_ff @(posedge clk) begin
    matching <= ready_next && (matching || root_phase);
  end

  // phase flags
  always_ff @(posedge clk) begin
    arrival_phase <= ready_next && phase_next == 4'd0;
    root_phase <= ready_next && (phase_next == 4'd4 || phase_next == 4'd9 || phase_next == 4'd14);
    accept_phase <= ready_next && matching
                    && (phase_next == 4'd7 || phase_next == 4'd12 || phase_next == 4'd1);
    result_phase <= ready_next && matching && phase_next == 4'd2;
    step_phase <= ready_next && phase_next == 4'd6;
  end

  // closing stages, phases 11 to 14
  always_comb begin
    map_phase = ready && slot_phase == 4'd11;
    merge_phase = ready && slot_phase == 4'd12;
    gap_phase = ready && slot_phase == 4'd13;
    close_phase = ready && slot_phase == 4'd14;
  end

  // Gate windows. The reduction nodes and the winners clear in the cycle after each load,
  // and the root keys of the first iteration move to the step over phases 4 to 6.
  always_ff @(posedge clk) begin
    node_window <= ready_next && (phase_next == 4'd3 || phase_next == 4'd4 || phase_next == 4'd8
                                  || phase_next == 4'd9 || phase_next == 4'd13 || phase_next == 4'd14);
    winner_window <= ready_next && (phase_next == 4'd4 || phase_next == 4'd5 || phase_next == 4'd9
                                    || phase_next == 4'd10 || phase_next == 4'd14 || phase_next == 4'd15);
    key_phase <= ready_next && phase_next == 4'd4;
    key_window <= ready_next && phase_next >= 4'd4 && phase_next <= 4'd6;
  end

endmodule
