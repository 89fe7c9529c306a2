# Floorplan and scan targets of the scheduling tile

# Outline. Utilization is cells and taps over the rows. The floorplan starts the netlist's
# cells with their scan flops at 58%, and taps and repair add a few points after that.
set target(core_margin_um) 1.08
set target(utilization_pct) {57.0 66.0}

# Settings of the flow and the power grid
set target(routing_layers) {M2 M6}
set target(supply_layer) M6

# The tile holds no macro.
set target(macros) {}
set target(halos) {}
set target(macro_grid) {}
set target(channel) {}
set target(facing) {}

# Pins: edge, layer, then the groups in order, west to east on the north and south edges
# and north to south on the east and west edges. output:A-B stands for the pins of each
# output from A to B, one group an output.
set target(slices) {
  output {req_valid req_key req_rank win_valid win_input acc_valid}
}
set target(pins) {
  north M5 {output:0-7 rst_n arr_* gnt_* slot_* bin_map* clk cfg_* tile_* test_mode scan_en
            scan_in* scan_out* output:8-15}
  south M5 {output:16-31}
  east  M4 {mem0_* mem1_*}
}

# Stretches of an edge as a share of its length, from the west or the south end
set target(pin_spans) {
  clk    north 0.49 0.51
  mem0_* east  0.50 1.00
  mem1_* east  0.00 0.50
}
set target(pin_corner_um) 1.5

# Scan
set target(scan_stitched) 1
set target(scan_chains) {0 1}
set target(scan_in) {scan_in[%d]}
set target(scan_out) {scan_out[%d]}
set target(scan_enable) scan_en
set target(chain_imbalance) 1
set target(clock_gates) {ICG*}
