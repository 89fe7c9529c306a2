// Desna-SCH top: eight tiles, 16 SRAMs, reductions, grants, AHB-Lite and BIST
module desna_sch
  import sch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hresetn,

  // arrivals from ingress
  input  logic [31:0]       arr_valid,
  input  logic [159:0]      arr_output,
  input  logic [63:0]       arr_class,
  output logic              slot_sync,

  // grants to ingress
  output logic [31:0]       gnt_valid,
  output logic [159:0]      gnt_output,
  output logic [63:0]       gnt_class,

  // crossbar settings to the datapath
  output logic [31:0]       xbar_valid,
  output logic [159:0]      xbar_input,
  output logic              xbar_load,

  // AHB-Lite slave
  input  logic              hsel,
  input  logic [31:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic              hmastlock,
  input  logic              hready,
  input  logic [31:0]       hwdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // test
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [17:0]       scan_in,
  output logic [17:0]       scan_out,
  input  logic              bist_start,
  output logic              bist_done,
  output logic              bist_fail
);

  // resets
  logic                                   fabric_reset_n;
  logic                                   bus_reset_n;

  // slot timing
  logic [TILES-1:0]                       tile_reset_n;
  logic                                   reset_window;
  logic                                   ready;
  logic                                   ready_rise;
  logic [4:0]                             slot_pointer;
  logic [TILES-1:0][3:0]                  tile_slot_phase;
  logic [TILES-1:0][4:0]                  tile_slot_pointer;
  logic                                   arrival_phase;
  logic                                   root_phase;
  logic                                   accept_phase;
  logic                                   result_phase;
  logic                                   step_phase;
  logic                                   map_phase;
  logic                                   merge_phase;
  logic                                   gap_phase;
  logic                                   close_phase;
  logic                                   node_window;
  logic                                   winner_window;
  logic                                   key_phase;
  logic                                   key_window;
  logic [TILES-1:0][TAG_WIDTH-1:0]        tile_slot_step;
  logic [TILES-1:0][BIN_WIDTH-1:0]        tile_slot_close_bin;
  logic [TILES-1:0][BIN_WIDTH-1:0]        tile_slot_close_drop;

  // arrivals to the tiles
  logic [TILES-1:0][TILE_INPUTS-1:0]      tile_arr_valid;
  logic [TILES-1:0][TILE_INPUTS*5-1:0]    tile_arr_output;
  logic [TILES-1:0][TILE_INPUTS*2-1:0]    tile_arr_class;
  logic [TILES-1:0]                       tile_arrival;

  // iterations
  logic [TILES-1:0][PORTS-1:0]            tile_req_valid;
  logic [TILES-1:0][PORTS*TAG_WIDTH-1:0]  tile_req_key;
  logic [TILES-1:0][PORTS*RANK_WIDTH-1:0] tile_req_rank;
  logic [PORTS-1:0]                       win_valid;
  logic [PORTS*5-1:0]                     win_input;
  logic [TILES-1:0][PORTS-1:0]            tile_acc_valid;
  logic [TILES-1:0][BINS-1:0]             tile_bin_map;
  logic [PORTS-1:0]                       matched;
  logic [PORTS*5-1:0]                     setting;

  // grants from the tiles
  logic [TILES-1:0][TILE_INPUTS-1:0]      tile_gnt_valid;
  logic [TILES-1:0][TILE_INPUTS*5-1:0]    tile_gnt_output;
  logic [TILES-1:0][TILE_INPUTS*2-1:0]    tile_gnt_class;

  // SRAM ports of the tiles
  logic [TILES-1:0][1:0]                  mem_ce;
  logic [TILES-1:0][1:0]                  mem_we;
  logic [TILES-1:0][1:0][7:0]             mem_addr;
  logic [TILES-1:0][1:0][31:0]            mem_wdata;
  logic [TILES-1:0][1:0][31:0]            mem_rdata;

  // configuration bus
  logic [TILES-1:0]                       tile_cfg_valid;
  logic [TILES-1:0]                       tile_cfg_write;
  logic [TILES-1:0][CFG_ADDR_WIDTH-4:0]   tile_cfg_addr;
  logic [TILES-1:0][CFG_DATA_WIDTH-1:0]   tile_cfg_wdata;
  logic [TILES-1:0]                       tile_cfg_done;
  logic [TILES-1:0][CFG_DATA_WIDTH-1:0]   tile_cfg_rdata;
  logic [TILES-1:0]                       tile_cfg_busy;

  // tile status and clocks
  logic [TILES-1:0]                       tile_busy;
  logic                                   tiles_busy;
  logic [TILES-1:0]                       tile_ready;
  logic [TILES-1:0]                       tile_overflow;
  logic [TILES-1:0]                       tile_clock_enable;
  logic [TILES-1:0]                       tile_clk;

  // BIST port, one stage a tile
  logic                                   bist_running;
  logic [TILES-1:0]                       bist_select;
  logic [TILES-1:0]                       bist_we;
  logic [TILES-1:0][7:0]                  bist_addr;
  logic [TILES-1:0]                       bist_data;

  // The slave ignores these bus attributes, and the top's own scan chains are stitched
  // into scan_in[17:16] and scan_out[17:16] after placement.
  logic                                   unused_inputs;

  assign unused_inputs = ^{hburst, hprot, hmastlock, scan_in[17:16]};
  assign scan_out[17:16] = 2'b00;

  // resets
  sch_reset_sync u_fabric_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (fabric_reset_n)
  );

  // The bus slave also samples the pin itself, to take a transfer in the first cycle that
  // begins with hresetn high, while the synchronized reset still lasts (see sch_bus_slave).
  sch_reset_sync u_bus_reset_sync (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .reset_out_n (bus_reset_n)
  );

  // slot timing
  sch_slot_control u_slot_control (
    .clk               (clk),
    .reset_n           (fabric_reset_n),
    .bist_running      (bist_running),
    .tile_ready        (tile_ready),
    .tile_reset_n      (tile_reset_n),
    .ready             (ready),
    .ready_rise        (ready_rise),
    .reset_window      (reset_window),
    .slot_pointer      (slot_pointer),
    .slot_sync         (slot_sync),
    .tile_slot_phase   (tile_slot_phase),
    .tile_slot_pointer (tile_slot_pointer),
    .arrival_phase     (arrival_phase),
    .root_phase        (root_phase),
    .accept_phase      (accept_phase),
    .result_phase      (result_phase),
    .step_phase        (step_phase),
    .map_phase         (map_phase),
    .merge_phase       (merge_phase),
    .gap_phase         (gap_phase),
    .close_phase       (close_phase),
    .node_window       (node_window),
    .winner_window     (winner_window),
    .key_phase         (key_phase),
    .key_window        (key_window)
  );

  // arrivals
  sch_arrival_capture u_arrival_capture (
    .clk            (clk),
    .reset_n        (fabric_reset_n),
    .test_mode      (test_mode),
    .capture        (arrival_phase),
    .arr_valid      (arr_valid),
    .arr_output     (arr_output),
    .arr_class      (arr_class),
    .arrival_valid  (tile_arr_valid),
    .arrival_output (tile_arr_output),
    .arrival_class  (tile_arr_class),
    .tile_arrival   (tile_arrival)
  );

  // The top's scheduling gates close while no tile is busy, and their reset window
  // covers the tile resets. The tiles' busy bits cross the strip, so their OR is
  // registered here: straight into the gates, which sit near the root of the tree, it
  // missed their setup by 82 ps at SS (run top-35). A tile that wakes is busy from
  // phase 2, so the registered OR is up in phase 3, the first cycle that a gate behind
  // it must open.
  always_ff @(posedge clk) begin
    tiles_busy <= |tile_busy;
  end

  // reductions, mask, settings and gap closing
  sch_match u_match (
    .clk            (clk),
    .test_mode      (test_mode),
    .reset_window   (reset_window),
    .ready          (ready),
    .slot_pointer   (slot_pointer),
    .root_phase     (root_phase),
    .accept_phase   (accept_phase),
    .result_phase   (result_phase),
    .step_phase     (step_phase),
    .tiles_busy     (tiles_busy),
    .node_window    (node_window),
    .winner_window  (winner_window),
    .key_phase      (key_phase),
    .key_window     (key_window),
    .map_phase      (map_phase),
    .merge_phase    (merge_phase),
    .gap_phase      (gap_phase),
    .close_phase    (close_phase),
    .req_valid      (tile_req_valid),
    .req_key        (tile_req_key),
    .req_rank       (tile_req_rank),
    .win_valid      (win_valid),
    .win_input      (win_input),
    .acc_valid      (tile_acc_valid),
    .matched        (matched),
    .setting        (setting),
    .tile_slot_step (tile_slot_step),
    .tile_bin_map   (tile_bin_map),
    .tile_slot_close_bin (tile_slot_close_bin),
    .tile_slot_close_drop (tile_slot_close_drop)
  );

  // grants and crossbar settings
  sch_result u_result (
    .clk          (clk),
    .reset_n      (fabric_reset_n),
    .test_mode    (test_mode),
    .reset_window (reset_window),
    .tiles_busy   (tiles_busy),
    .result_phase (result_phase),
    .grant_valid  (tile_gnt_valid),
    .grant_output (tile_gnt_output),
    .grant_class  (tile_gnt_class),
    .matched      (matched),
    .setting      (setting),
    .gnt_valid    (gnt_valid),
    .gnt_output   (gnt_output),
    .gnt_class    (gnt_class),
    .xbar_valid   (xbar_valid),
    .xbar_input   (xbar_input),
    .xbar_load    (xbar_load)
  );

  // AHB-Lite
  sch_bus_slave u_bus_slave (
    .clk            (clk),
    .reset_n        (bus_reset_n),
    .hresetn        (hresetn),
    .scheduler_reset_n (fabric_reset_n),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .ready          (ready),
    .ready_rise     (ready_rise),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .tile_overflow  (tile_overflow),
    .tile_awake     (tile_clock_enable),
    .tile_cfg_valid (tile_cfg_valid),
    .tile_cfg_write (tile_cfg_write),
    .tile_cfg_addr  (tile_cfg_addr),
    .tile_cfg_wdata (tile_cfg_wdata),
    .cfg_done       (tile_cfg_done),
    .cfg_rdata      (tile_cfg_rdata),
    .cfg_busy       (tile_cfg_busy)
  );

  // memory BIST
  sch_bist u_bist (
    .clk               (clk),
    .reset_n           (bus_reset_n),
    .test_mode         (test_mode),
    .scheduler_reset_n (fabric_reset_n),
    .bist_start        (bist_start),
    .running           (bist_running),
    .pair_select       (bist_select),
    .pair_we           (bist_we),
    .pair_addr         (bist_addr),
    .pair_data         (bist_data),
    .ram_rdata         (mem_rdata),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Tile clock gates. The tile reset register follows the scheduler reset by a cycle, so
  // a reset of one cycle still reaches a stopped tile, and it also keeps the SRAM gates
  // clocked for BIST. The configuration term is the request in the tile's own stage,
  // which only holds requests for that tile.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_clock_enable[t] = !fabric_reset_n || !tile_reset_n[t] || tile_busy[t]
                             || tile_arrival[t] || tile_cfg_valid[t];
    end
  end

  // Closure checks, armed like those of the tiles once the scheduler reset has been
  // held for four cycles. A tile gate must be closed while its tile is idle, holds no
  // captured arrival and has no configuration request, and no reset is active.
  logic [1:0] armed_count = 2'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (fabric_reset_n) armed_count <= 2'd0;
    else if (armed_count != 2'd3) armed_count <= armed_count + 2'd1;
    if (!fabric_reset_n && armed_count == 2'd3) checks_armed <= 1'b1;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_closure
    tile_gate_closed : assert property (@(posedge clk) disable iff (fabric_reset_n !== 1'b1 || checks_armed !== 1'b1)
      (fabric_reset_n === 1'b1 && checks_armed === 1'b1 && (tile_reset_n[t] && !tile_busy[t] && !(|tile_arr_valid[t]) && !tile_cfg_valid[t])) === 1'b1 |-> tile_clock_enable[t] !== 1'b1);
  end

  // Tile chains, held low outside test mode. Their wires run from the west edge to the
  // far tiles, and held low they neither toggle nor carry a timed path in the functional
  // and BIST modes, which hold test_mode at 0.
  logic [2*TILES-1:0] tile_scan_in;
  logic [2*TILES-1:0] tile_scan_out;

  assign tile_scan_in = scan_in[2*TILES-1:0] & {2*TILES{test_mode}};
  assign scan_out[2*TILES-1:0] = tile_scan_out & {2*TILES{test_mode}};

  // tile 0
  sch_clock_gate u_tile_gate_0 (
    .clk         (clk),
    .enable      (tile_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[0])
  );

  sch_tile u_tile_0 (
    .clk           (tile_clk[0]),
    .rst_n         (tile_reset_n[0]),
    .tile_id       (3'd0),
    .slot_phase    (tile_slot_phase[0]),
    .slot_pointer  (tile_slot_pointer[0]),
    .slot_step     (tile_slot_step[0]),
    .slot_close_bin (tile_slot_close_bin[0]),
    .slot_close_drop (tile_slot_close_drop[0]),
    .arr_valid     (tile_arr_valid[0]),
    .arr_output    (tile_arr_output[0]),
    .arr_class     (tile_arr_class[0]),
    .req_valid     (tile_req_valid[0]),
    .req_key       (tile_req_key[0]),
    .req_rank      (tile_req_rank[0]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[0]),
    .bin_map       (tile_bin_map[0]),
    .gnt_valid     (tile_gnt_valid[0]),
    .gnt_output    (tile_gnt_output[0]),
    .gnt_class     (tile_gnt_class[0]),
    .mem0_ce       (mem_ce[0][0]),
    .mem0_we       (mem_we[0][0]),
    .mem0_addr     (mem_addr[0][0]),
    .mem0_wdata    (mem_wdata[0][0]),
    .mem0_rdata    (mem_rdata[0][0]),
    .mem1_ce       (mem_ce[0][1]),
    .mem1_we       (mem_we[0][1]),
    .mem1_addr     (mem_addr[0][1]),
    .mem1_wdata    (mem_wdata[0][1]),
    .mem1_rdata    (mem_rdata[0][1]),
    .cfg_valid     (tile_cfg_valid[0]),
    .cfg_write     (tile_cfg_write[0]),
    .cfg_addr      ({3'd0, tile_cfg_addr[0]}),
    .cfg_wdata     (tile_cfg_wdata[0]),
    .cfg_done      (tile_cfg_done[0]),
    .cfg_rdata     (tile_cfg_rdata[0]),
    .cfg_busy      (tile_cfg_busy[0]),
    .tile_busy     (tile_busy[0]),
    .tile_ready    (tile_ready[0]),
    .tile_overflow (tile_overflow[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1:0]),
    .scan_out      (tile_scan_out[1:0])
  );

  sch_sram u_sram_0_0 (
    .clk         (tile_clk[0]),
    .reset_n     (tile_reset_n[0]),
    .test_mode   (test_mode),
    .bist_select (bist_select[0]),
    .func_ce     (mem_ce[0][0]),
    .func_we     (mem_we[0][0]),
    .func_addr   (mem_addr[0][0]),
    .func_wdata  (mem_wdata[0][0]),
    .bist_ce     (bist_select[0]),
    .bist_we     (bist_we[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .rdata       (mem_rdata[0][0])
  );

  sch_sram u_sram_0_1 (
    .clk         (tile_clk[0]),
    .reset_n     (tile_reset_n[0]),
    .test_mode   (test_mode),
    .bist_select (bist_select[0]),
    .func_ce     (mem_ce[0][1]),
    .func_we     (mem_we[0][1]),
    .func_addr   (mem_addr[0][1]),
    .func_wdata  (mem_wdata[0][1]),
    .bist_ce     (bist_select[0]),
    .bist_we     (bist_we[0]),
    .bist_addr   (bist_addr[0]),
    .bist_data   (bist_data[0]),
    .rdata       (mem_rdata[0][1])
  );

  // tile 1
  sch_clock_gate u_tile_gate_1 (
    .clk         (clk),
    .enable      (tile_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[1])
  );

  sch_tile u_tile_1 (
    .clk           (tile_clk[1]),
    .rst_n         (tile_reset_n[1]),
    .tile_id       (3'd1),
    .slot_phase    (tile_slot_phase[1]),
    .slot_pointer  (tile_slot_pointer[1]),
    .slot_step     (tile_slot_step[1]),
    .slot_close_bin (tile_slot_close_bin[1]),
    .slot_close_drop (tile_slot_close_drop[1]),
    .arr_valid     (tile_arr_valid[1]),
    .arr_output    (tile_arr_output[1]),
    .arr_class     (tile_arr_class[1]),
    .req_valid     (tile_req_valid[1]),
    .req_key       (tile_req_key[1]),
    .req_rank      (tile_req_rank[1]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[1]),
    .bin_map       (tile_bin_map[1]),
    .gnt_valid     (tile_gnt_valid[1]),
    .gnt_output    (tile_gnt_output[1]),
    .gnt_class     (tile_gnt_class[1]),
    .mem0_ce       (mem_ce[1][0]),
    .mem0_we       (mem_we[1][0]),
    .mem0_addr     (mem_addr[1][0]),
    .mem0_wdata    (mem_wdata[1][0]),
    .mem0_rdata    (mem_rdata[1][0]),
    .mem1_ce       (mem_ce[1][1]),
    .mem1_we       (mem_we[1][1]),
    .mem1_addr     (mem_addr[1][1]),
    .mem1_wdata    (mem_wdata[1][1]),
    .mem1_rdata    (mem_rdata[1][1]),
    .cfg_valid     (tile_cfg_valid[1]),
    .cfg_write     (tile_cfg_write[1]),
    .cfg_addr      ({3'd1, tile_cfg_addr[1]}),
    .cfg_wdata     (tile_cfg_wdata[1]),
    .cfg_done      (tile_cfg_done[1]),
    .cfg_rdata     (tile_cfg_rdata[1]),
    .cfg_busy      (tile_cfg_busy[1]),
    .tile_busy     (tile_busy[1]),
    .tile_ready    (tile_ready[1]),
    .tile_overflow (tile_overflow[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3:2]),
    .scan_out      (tile_scan_out[3:2])
  );

  sch_sram u_sram_1_0 (
    .clk         (tile_clk[1]),
    .reset_n     (tile_reset_n[1]),
    .test_mode   (test_mode),
    .bist_select (bist_select[1]),
    .func_ce     (mem_ce[1][0]),
    .func_we     (mem_we[1][0]),
    .func_addr   (mem_addr[1][0]),
    .func_wdata  (mem_wdata[1][0]),
    .bist_ce     (bist_select[1]),
    .bist_we     (bist_we[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .rdata       (mem_rdata[1][0])
  );

  sch_sram u_sram_1_1 (
    .clk         (tile_clk[1]),
    .reset_n     (tile_reset_n[1]),
    .test_mode   (test_mode),
    .bist_select (bist_select[1]),
    .func_ce     (mem_ce[1][1]),
    .func_we     (mem_we[1][1]),
    .func_addr   (mem_addr[1][1]),
    .func_wdata  (mem_wdata[1][1]),
    .bist_ce     (bist_select[1]),
    .bist_we     (bist_we[1]),
    .bist_addr   (bist_addr[1]),
    .bist_data   (bist_data[1]),
    .rdata       (mem_rdata[1][1])
  );

  // tile 2
  sch_clock_gate u_tile_gate_2 (
    .clk         (clk),
    .enable      (tile_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[2])
  );

  sch_tile u_tile_2 (
    .clk           (tile_clk[2]),
    .rst_n         (tile_reset_n[2]),
    .tile_id       (3'd2),
    .slot_phase    (tile_slot_phase[2]),
    .slot_pointer  (tile_slot_pointer[2]),
    .slot_step     (tile_slot_step[2]),
    .slot_close_bin (tile_slot_close_bin[2]),
    .slot_close_drop (tile_slot_close_drop[2]),
    .arr_valid     (tile_arr_valid[2]),
    .arr_output    (tile_arr_output[2]),
    .arr_class     (tile_arr_class[2]),
    .req_valid     (tile_req_valid[2]),
    .req_key       (tile_req_key[2]),
    .req_rank      (tile_req_rank[2]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[2]),
    .bin_map       (tile_bin_map[2]),
    .gnt_valid     (tile_gnt_valid[2]),
    .gnt_output    (tile_gnt_output[2]),
    .gnt_class     (tile_gnt_class[2]),
    .mem0_ce       (mem_ce[2][0]),
    .mem0_we       (mem_we[2][0]),
    .mem0_addr     (mem_addr[2][0]),
    .mem0_wdata    (mem_wdata[2][0]),
    .mem0_rdata    (mem_rdata[2][0]),
    .mem1_ce       (mem_ce[2][1]),
    .mem1_we       (mem_we[2][1]),
    .mem1_addr     (mem_addr[2][1]),
    .mem1_wdata    (mem_wdata[2][1]),
    .mem1_rdata    (mem_rdata[2][1]),
    .cfg_valid     (tile_cfg_valid[2]),
    .cfg_write     (tile_cfg_write[2]),
    .cfg_addr      ({3'd2, tile_cfg_addr[2]}),
    .cfg_wdata     (tile_cfg_wdata[2]),
    .cfg_done      (tile_cfg_done[2]),
    .cfg_rdata     (tile_cfg_rdata[2]),
    .cfg_busy      (tile_cfg_busy[2]),
    .tile_busy     (tile_busy[2]),
    .tile_ready    (tile_ready[2]),
    .tile_overflow (tile_overflow[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[5:4]),
    .scan_out      (tile_scan_out[5:4])
  );

  sch_sram u_sram_2_0 (
    .clk         (tile_clk[2]),
    .reset_n     (tile_reset_n[2]),
    .test_mode   (test_mode),
    .bist_select (bist_select[2]),
    .func_ce     (mem_ce[2][0]),
    .func_we     (mem_we[2][0]),
    .func_addr   (mem_addr[2][0]),
    .func_wdata  (mem_wdata[2][0]),
    .bist_ce     (bist_select[2]),
    .bist_we     (bist_we[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .rdata       (mem_rdata[2][0])
  );

  sch_sram u_sram_2_1 (
    .clk         (tile_clk[2]),
    .reset_n     (tile_reset_n[2]),
    .test_mode   (test_mode),
    .bist_select (bist_select[2]),
    .func_ce     (mem_ce[2][1]),
    .func_we     (mem_we[2][1]),
    .func_addr   (mem_addr[2][1]),
    .func_wdata  (mem_wdata[2][1]),
    .bist_ce     (bist_select[2]),
    .bist_we     (bist_we[2]),
    .bist_addr   (bist_addr[2]),
    .bist_data   (bist_data[2]),
    .rdata       (mem_rdata[2][1])
  );

  // tile 3
  sch_clock_gate u_tile_gate_3 (
    .clk         (clk),
    .enable      (tile_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[3])
  );

  sch_tile u_tile_3 (
    .clk           (tile_clk[3]),
    .rst_n         (tile_reset_n[3]),
    .tile_id       (3'd3),
    .slot_phase    (tile_slot_phase[3]),
    .slot_pointer  (tile_slot_pointer[3]),
    .slot_step     (tile_slot_step[3]),
    .slot_close_bin (tile_slot_close_bin[3]),
    .slot_close_drop (tile_slot_close_drop[3]),
    .arr_valid     (tile_arr_valid[3]),
    .arr_output    (tile_arr_output[3]),
    .arr_class     (tile_arr_class[3]),
    .req_valid     (tile_req_valid[3]),
    .req_key       (tile_req_key[3]),
    .req_rank      (tile_req_rank[3]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[3]),
    .bin_map       (tile_bin_map[3]),
    .gnt_valid     (tile_gnt_valid[3]),
    .gnt_output    (tile_gnt_output[3]),
    .gnt_class     (tile_gnt_class[3]),
    .mem0_ce       (mem_ce[3][0]),
    .mem0_we       (mem_we[3][0]),
    .mem0_addr     (mem_addr[3][0]),
    .mem0_wdata    (mem_wdata[3][0]),
    .mem0_rdata    (mem_rdata[3][0]),
    .mem1_ce       (mem_ce[3][1]),
    .mem1_we       (mem_we[3][1]),
    .mem1_addr     (mem_addr[3][1]),
    .mem1_wdata    (mem_wdata[3][1]),
    .mem1_rdata    (mem_rdata[3][1]),
    .cfg_valid     (tile_cfg_valid[3]),
    .cfg_write     (tile_cfg_write[3]),
    .cfg_addr      ({3'd3, tile_cfg_addr[3]}),
    .cfg_wdata     (tile_cfg_wdata[3]),
    .cfg_done      (tile_cfg_done[3]),
    .cfg_rdata     (tile_cfg_rdata[3]),
    .cfg_busy      (tile_cfg_busy[3]),
    .tile_busy     (tile_busy[3]),
    .tile_ready    (tile_ready[3]),
    .tile_overflow (tile_overflow[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[7:6]),
    .scan_out      (tile_scan_out[7:6])
  );

  sch_sram u_sram_3_0 (
    .clk         (tile_clk[3]),
    .reset_n     (tile_reset_n[3]),
    .test_mode   (test_mode),
    .bist_select (bist_select[3]),
    .func_ce     (mem_ce[3][0]),
    .func_we     (mem_we[3][0]),
    .func_addr   (mem_addr[3][0]),
    .func_wdata  (mem_wdata[3][0]),
    .bist_ce     (bist_select[3]),
    .bist_we     (bist_we[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .rdata       (mem_rdata[3][0])
  );

  sch_sram u_sram_3_1 (
    .clk         (tile_clk[3]),
    .reset_n     (tile_reset_n[3]),
    .test_mode   (test_mode),
    .bist_select (bist_select[3]),
    .func_ce     (mem_ce[3][1]),
    .func_we     (mem_we[3][1]),
    .func_addr   (mem_addr[3][1]),
    .func_wdata  (mem_wdata[3][1]),
    .bist_ce     (bist_select[3]),
    .bist_we     (bist_we[3]),
    .bist_addr   (bist_addr[3]),
    .bist_data   (bist_data[3]),
    .rdata       (mem_rdata[3][1])
  );

  // tile 4
  sch_clock_gate u_tile_gate_4 (
    .clk         (clk),
    .enable      (tile_clock_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[4])
  );

  sch_tile u_tile_4 (
    .clk           (tile_clk[4]),
    .rst_n         (tile_reset_n[4]),
    .tile_id       (3'd4),
    .slot_phase    (tile_slot_phase[4]),
    .slot_pointer  (tile_slot_pointer[4]),
    .slot_step     (tile_slot_step[4]),
    .slot_close_bin (tile_slot_close_bin[4]),
    .slot_close_drop (tile_slot_close_drop[4]),
    .arr_valid     (tile_arr_valid[4]),
    .arr_output    (tile_arr_output[4]),
    .arr_class     (tile_arr_class[4]),
    .req_valid     (tile_req_valid[4]),
    .req_key       (tile_req_key[4]),
    .req_rank      (tile_req_rank[4]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[4]),
    .bin_map       (tile_bin_map[4]),
    .gnt_valid     (tile_gnt_valid[4]),
    .gnt_output    (tile_gnt_output[4]),
    .gnt_class     (tile_gnt_class[4]),
    .mem0_ce       (mem_ce[4][0]),
    .mem0_we       (mem_we[4][0]),
    .mem0_addr     (mem_addr[4][0]),
    .mem0_wdata    (mem_wdata[4][0]),
    .mem0_rdata    (mem_rdata[4][0]),
    .mem1_ce       (mem_ce[4][1]),
    .mem1_we       (mem_we[4][1]),
    .mem1_addr     (mem_addr[4][1]),
    .mem1_wdata    (mem_wdata[4][1]),
    .mem1_rdata    (mem_rdata[4][1]),
    .cfg_valid     (tile_cfg_valid[4]),
    .cfg_write     (tile_cfg_write[4]),
    .cfg_addr      ({3'd4, tile_cfg_addr[4]}),
    .cfg_wdata     (tile_cfg_wdata[4]),
    .cfg_done      (tile_cfg_done[4]),
    .cfg_rdata     (tile_cfg_rdata[4]),
    .cfg_busy      (tile_cfg_busy[4]),
    .tile_busy     (tile_busy[4]),
    .tile_ready    (tile_ready[4]),
    .tile_overflow (tile_overflow[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[9:8]),
    .scan_out      (tile_scan_out[9:8])
  );

  sch_sram u_sram_4_0 (
    .clk         (tile_clk[4]),
    .reset_n     (tile_reset_n[4]),
    .test_mode   (test_mode),
    .bist_select (bist_select[4]),
    .func_ce     (mem_ce[4][0]),
    .func_we     (mem_we[4][0]),
    .func_addr   (mem_addr[4][0]),
    .func_wdata  (mem_wdata[4][0]),
    .bist_ce     (bist_select[4]),
    .bist_we     (bist_we[4]),
    .bist_addr   (bist_addr[4]),
    .bist_data   (bist_data[4]),
    .rdata       (mem_rdata[4][0])
  );

  sch_sram u_sram_4_1 (
    .clk         (tile_clk[4]),
    .reset_n     (tile_reset_n[4]),
    .test_mode   (test_mode),
    .bist_select (bist_select[4]),
    .func_ce     (mem_ce[4][1]),
    .func_we     (mem_we[4][1]),
    .func_addr   (mem_addr[4][1]),
    .func_wdata  (mem_wdata[4][1]),
    .bist_ce     (bist_select[4]),
    .bist_we     (bist_we[4]),
    .bist_addr   (bist_addr[4]),
    .bist_data   (bist_data[4]),
    .rdata       (mem_rdata[4][1])
  );

  // tile 5
  sch_clock_gate u_tile_gate_5 (
    .clk         (clk),
    .enable      (tile_clock_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[5])
  );

  sch_tile u_tile_5 (
    .clk           (tile_clk[5]),
    .rst_n         (tile_reset_n[5]),
    .tile_id       (3'd5),
    .slot_phase    (tile_slot_phase[5]),
    .slot_pointer  (tile_slot_pointer[5]),
    .slot_step     (tile_slot_step[5]),
    .slot_close_bin (tile_slot_close_bin[5]),
    .slot_close_drop (tile_slot_close_drop[5]),
    .arr_valid     (tile_arr_valid[5]),
    .arr_output    (tile_arr_output[5]),
    .arr_class     (tile_arr_class[5]),
    .req_valid     (tile_req_valid[5]),
    .req_key       (tile_req_key[5]),
    .req_rank      (tile_req_rank[5]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[5]),
    .bin_map       (tile_bin_map[5]),
    .gnt_valid     (tile_gnt_valid[5]),
    .gnt_output    (tile_gnt_output[5]),
    .gnt_class     (tile_gnt_class[5]),
    .mem0_ce       (mem_ce[5][0]),
    .mem0_we       (mem_we[5][0]),
    .mem0_addr     (mem_addr[5][0]),
    .mem0_wdata    (mem_wdata[5][0]),
    .mem0_rdata    (mem_rdata[5][0]),
    .mem1_ce       (mem_ce[5][1]),
    .mem1_we       (mem_we[5][1]),
    .mem1_addr     (mem_addr[5][1]),
    .mem1_wdata    (mem_wdata[5][1]),
    .mem1_rdata    (mem_rdata[5][1]),
    .cfg_valid     (tile_cfg_valid[5]),
    .cfg_write     (tile_cfg_write[5]),
    .cfg_addr      ({3'd5, tile_cfg_addr[5]}),
    .cfg_wdata     (tile_cfg_wdata[5]),
    .cfg_done      (tile_cfg_done[5]),
    .cfg_rdata     (tile_cfg_rdata[5]),
    .cfg_busy      (tile_cfg_busy[5]),
    .tile_busy     (tile_busy[5]),
    .tile_ready    (tile_ready[5]),
    .tile_overflow (tile_overflow[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[11:10]),
    .scan_out      (tile_scan_out[11:10])
  );

  sch_sram u_sram_5_0 (
    .clk         (tile_clk[5]),
    .reset_n     (tile_reset_n[5]),
    .test_mode   (test_mode),
    .bist_select (bist_select[5]),
    .func_ce     (mem_ce[5][0]),
    .func_we     (mem_we[5][0]),
    .func_addr   (mem_addr[5][0]),
    .func_wdata  (mem_wdata[5][0]),
    .bist_ce     (bist_select[5]),
    .bist_we     (bist_we[5]),
    .bist_addr   (bist_addr[5]),
    .bist_data   (bist_data[5]),
    .rdata       (mem_rdata[5][0])
  );

  sch_sram u_sram_5_1 (
    .clk         (tile_clk[5]),
    .reset_n     (tile_reset_n[5]),
    .test_mode   (test_mode),
    .bist_select (bist_select[5]),
    .func_ce     (mem_ce[5][1]),
    .func_we     (mem_we[5][1]),
    .func_addr   (mem_addr[5][1]),
    .func_wdata  (mem_wdata[5][1]),
    .bist_ce     (bist_select[5]),
    .bist_we     (bist_we[5]),
    .bist_addr   (bist_addr[5]),
    .bist_data   (bist_data[5]),
    .rdata       (mem_rdata[5][1])
  );

  // tile 6
  sch_clock_gate u_tile_gate_6 (
    .clk         (clk),
    .enable      (tile_clock_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[6])
  );

  sch_tile u_tile_6 (
    .clk           (tile_clk[6]),
    .rst_n         (tile_reset_n[6]),
    .tile_id       (3'd6),
    .slot_phase    (tile_slot_phase[6]),
    .slot_pointer  (tile_slot_pointer[6]),
    .slot_step     (tile_slot_step[6]),
    .slot_close_bin (tile_slot_close_bin[6]),
    .slot_close_drop (tile_slot_close_drop[6]),
    .arr_valid     (tile_arr_valid[6]),
    .arr_output    (tile_arr_output[6]),
    .arr_class     (tile_arr_class[6]),
    .req_valid     (tile_req_valid[6]),
    .req_key       (tile_req_key[6]),
    .req_rank      (tile_req_rank[6]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[6]),
    .bin_map       (tile_bin_map[6]),
    .gnt_valid     (tile_gnt_valid[6]),
    .gnt_output    (tile_gnt_output[6]),
    .gnt_class     (tile_gnt_class[6]),
    .mem0_ce       (mem_ce[6][0]),
    .mem0_we       (mem_we[6][0]),
    .mem0_addr     (mem_addr[6][0]),
    .mem0_wdata    (mem_wdata[6][0]),
    .mem0_rdata    (mem_rdata[6][0]),
    .mem1_ce       (mem_ce[6][1]),
    .mem1_we       (mem_we[6][1]),
    .mem1_addr     (mem_addr[6][1]),
    .mem1_wdata    (mem_wdata[6][1]),
    .mem1_rdata    (mem_rdata[6][1]),
    .cfg_valid     (tile_cfg_valid[6]),
    .cfg_write     (tile_cfg_write[6]),
    .cfg_addr      ({3'd6, tile_cfg_addr[6]}),
    .cfg_wdata     (tile_cfg_wdata[6]),
    .cfg_done      (tile_cfg_done[6]),
    .cfg_rdata     (tile_cfg_rdata[6]),
    .cfg_busy      (tile_cfg_busy[6]),
    .tile_busy     (tile_busy[6]),
    .tile_ready    (tile_ready[6]),
    .tile_overflow (tile_overflow[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[13:12]),
    .scan_out      (tile_scan_out[13:12])
  );

  sch_sram u_sram_6_0 (
    .clk         (tile_clk[6]),
    .reset_n     (tile_reset_n[6]),
    .test_mode   (test_mode),
    .bist_select (bist_select[6]),
    .func_ce     (mem_ce[6][0]),
    .func_we     (mem_we[6][0]),
    .func_addr   (mem_addr[6][0]),
    .func_wdata  (mem_wdata[6][0]),
    .bist_ce     (bist_select[6]),
    .bist_we     (bist_we[6]),
    .bist_addr   (bist_addr[6]),
    .bist_data   (bist_data[6]),
    .rdata       (mem_rdata[6][0])
  );

  sch_sram u_sram_6_1 (
    .clk         (tile_clk[6]),
    .reset_n     (tile_reset_n[6]),
    .test_mode   (test_mode),
    .bist_select (bist_select[6]),
    .func_ce     (mem_ce[6][1]),
    .func_we     (mem_we[6][1]),
    .func_addr   (mem_addr[6][1]),
    .func_wdata  (mem_wdata[6][1]),
    .bist_ce     (bist_select[6]),
    .bist_we     (bist_we[6]),
    .bist_addr   (bist_addr[6]),
    .bist_data   (bist_data[6]),
    .rdata       (mem_rdata[6][1])
  );

  // tile 7
  sch_clock_gate u_tile_gate_7 (
    .clk         (clk),
    .enable      (tile_clock_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (tile_clk[7])
  );

  sch_tile u_tile_7 (
    .clk           (tile_clk[7]),
    .rst_n         (tile_reset_n[7]),
    .tile_id       (3'd7),
    .slot_phase    (tile_slot_phase[7]),
    .slot_pointer  (tile_slot_pointer[7]),
    .slot_step     (tile_slot_step[7]),
    .slot_close_bin (tile_slot_close_bin[7]),
    .slot_close_drop (tile_slot_close_drop[7]),
    .arr_valid     (tile_arr_valid[7]),
    .arr_output    (tile_arr_output[7]),
    .arr_class     (tile_arr_class[7]),
    .req_valid     (tile_req_valid[7]),
    .req_key       (tile_req_key[7]),
    .req_rank      (tile_req_rank[7]),
    .win_valid     (win_valid),
    .win_input     (win_input),
    .acc_valid     (tile_acc_valid[7]),
    .bin_map       (tile_bin_map[7]),
    .gnt_valid     (tile_gnt_valid[7]),
    .gnt_output    (tile_gnt_output[7]),
    .gnt_class     (tile_gnt_class[7]),
    .mem0_ce       (mem_ce[7][0]),
    .mem0_we       (mem_we[7][0]),
    .mem0_addr     (mem_addr[7][0]),
    .mem0_wdata    (mem_wdata[7][0]),
    .mem0_rdata    (mem_rdata[7][0]),
    .mem1_ce       (mem_ce[7][1]),
    .mem1_we       (mem_we[7][1]),
    .mem1_addr     (mem_addr[7][1]),
    .mem1_wdata    (mem_wdata[7][1]),
    .mem1_rdata    (mem_rdata[7][1]),
    .cfg_valid     (tile_cfg_valid[7]),
    .cfg_write     (tile_cfg_write[7]),
    .cfg_addr      ({3'd7, tile_cfg_addr[7]}),
    .cfg_wdata     (tile_cfg_wdata[7]),
    .cfg_done      (tile_cfg_done[7]),
    .cfg_rdata     (tile_cfg_rdata[7]),
    .cfg_busy      (tile_cfg_busy[7]),
    .tile_busy     (tile_busy[7]),
    .tile_ready    (tile_ready[7]),
    .tile_overflow (tile_overflow[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[15:14]),
    .scan_out      (tile_scan_out[15:14])
  );

  sch_sram u_sram_7_0 (
    .clk         (tile_clk[7]),
    .reset_n     (tile_reset_n[7]),
    .test_mode   (test_mode),
    .bist_select (bist_select[7]),
    .func_ce     (mem_ce[7][0]),
    .func_we     (mem_we[7][0]),
    .func_addr   (mem_addr[7][0]),
    .func_wdata  (mem_wdata[7][0]),
    .bist_ce     (bist_select[7]),
    .bist_we     (bist_we[7]),
    .bist_addr   (bist_addr[7]),
    .bist_data   (bist_data[7]),
    .rdata       (mem_rdata[7][0])
  );

  sch_sram u_sram_7_1 (
    .clk         (tile_clk[7]),
    .reset_n     (tile_reset_n[7]),
    .test_mode   (test_mode),
    .bist_select (bist_select[7]),
    .func_ce     (mem_ce[7][1]),
    .func_we     (mem_we[7][1]),
    .func_addr   (mem_addr[7][1]),
    .func_wdata  (mem_wdata[7][1]),
    .bist_ce     (bist_select[7]),
    .bist_we     (bist_we[7]),
    .bist_addr   (bist_addr[7]),
    .bist_data   (bist_data[7]),
    .rdata       (mem_rdata[7][1])
  );

endmodule
