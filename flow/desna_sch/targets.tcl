# Floorplan and scan targets of the top

# Outline. Utilization is the top's own cells and taps over the rows that the macros
# leave. The bands are sized by their wires, so the cells take about a tenth of the rows
# (10.6% in run top-14). Below half of that the top's logic is missing, and the flow's
# placement density (0.52) is the most the placer can take.
set target(core_margin_um) 2.16
set target(utilization_pct) {5.0 52.0}

# Settings of the flow and the power grid
set target(routing_layers) {M2 M7}
set target(supply_layer) M9

# Macros: master, count and orientation
set target(macros) {
  sch_tile        8  R0
  fakeram7_256x32 16 R0
}

# Keep-outs in um: west, south, east, north. Rows run right up to the macros, and the
# gap between an SRAM column and the next tile (at least 0.5 um) keeps no rows and no cells.
set target(halos) {
  sch_tile        {0 0 0 0}
  fakeram7_256x32 {0 0 0.5 0}
}

# Tiles on the grid of 0.432 um across and 2.16 um up, and channels between tiles
# within the specification's 12 um
set target(macro_grid) {sch_tile 0.432 2.16}
set target(channel) {sch_tile 12.0}

# An SRAM has its pins on its west edge, towards the tile of the same index.
set target(facing) {fakeram7_256x32 sch_tile west}

# Pins: edge, layer, then the groups in order, west to east on the north and south edges
# and north to south on the west edge. port:A-B stands for the arrival and grant pins of
# each port from A to B, chain:A-B for the scan pins of each chain, xbar:A-B for the
# crossbar pins of each output.
set target(slices) {
  port  {arr_valid arr_output arr_class gnt_valid gnt_output gnt_class}
  chain {scan_in scan_out}
  xbar  {xbar_valid xbar_input}
}
set target(pins) {
  north M5 {port:0-15 slot_sync clk port:16-31}
  south M5 {xbar:0-15 xbar_load xbar:16-31}
  west  M4 {rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock
            hready hwdata* hreadyout hresp hrdata* test_mode scan_en chain:0-17
            bist_start bist_done bist_fail}
}

# Stretches of an edge as a share of its length, from the west or the south end. The
# clock enters at the centre of the channel between tiles 3 and 4.
set target(pin_spans) {
  clk north 0.48 0.52
}
set target(pin_corner_um) 1.5

# Scan. The tiles' chains 0 to 15 run through the tiles, so only the top's own chains
# 16 and 17 are traced here.
set target(scan_stitched) 1
set target(scan_chains) {16 17}
set target(scan_in) {scan_in[%d]}
set target(scan_out) {scan_out[%d]}
set target(scan_enable) scan_en
set target(chain_imbalance) 1
set target(clock_gates) {ICG*}
