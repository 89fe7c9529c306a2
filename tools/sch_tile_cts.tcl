# Clock tree setup of the tile, ahead of the stock tree step

# The platform's clock wire value (51 ohm/um) is that of a thin layer. The tree is routed
# on M4 to M6, so its estimates take M5's values (19 ohm/um).
set_wire_rc -clock -layer M5

# Useful skew for the request and accept outputs. Their budget counts from the mean
# register arrival, and the derates and skew of the tree cost those paths about 25 ps, so
# the registers that launch them are clocked ahead of the rest, by TILE_OUTPUT_EARLY_PS
# from the tile's config (20 ps without it). With every register
# two gates deep, 15 ps left the outputs 7.8 ps short at the tree stage (run tile-15). The
# tree builds the latency as skew (-latency_as_skew).
set early [expr { [info exists ::env(TILE_OUTPUT_EARLY_PS)] ? $::env(TILE_OUTPUT_EARLY_PS) : 20 }]
set launch [get_fanin -to [get_ports {req_* acc_*}] -startpoints_only]
set_clock_latency -$early $launch
utl::info FLW 9130 "cts: [llength $launch] registers of the request and accept outputs clocked $early ps early"

# Clock gates gathered at the core's centre (flow/sch_tile/gate_cluster.tcl), so that the
# tree that runs in every cycle of an awake tile is short. TILE_GATE_CLUSTER=1 comes from
# the design's config.
if { [info exists ::env(TILE_GATE_CLUSTER)] && $::env(TILE_GATE_CLUSTER) eq "1" } {
  source [file join [file dirname [file normalize [info script]]] .. flow sch_tile gate_cluster.tcl]
}
