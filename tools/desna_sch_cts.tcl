# Clock tree setup of the top, ahead of the stock tree step

# The platform's clock wire value (51 ohm/um) is that of a thin layer. The tree runs on
# M4 to M7, so its estimates take M5's values.
set_wire_rc -clock -layer M5

# set_wire_rc turns the extraction rules off for estimates; they come back here, so that
# the tree and the repair behind it see the wires as desna_sch_wires.tcl has them.
set_extraction_rules_file -flow [file join $::env(PLATFORM_DIR) rcx_patterns.rules]


# Tiles whose clock gates sit at the core's centre (TILE_GATE_CLUSTER=1) have a tree some
# 55 ps shorter, and the builder then left their registers about 25 ps ahead of the top's
# own (run top-40c). TILE_CLOCK_LATENCY_PS asks for that much more latency at the tiles'
# clock pins, built as skew; without it the tree is balanced as before.
if { [info exists ::env(TILE_CLOCK_LATENCY_PS)] && $::env(TILE_CLOCK_LATENCY_PS) ne "" } {
  set tile_clocks [get_pins u_tile_*/clk]
  set_clock_latency $::env(TILE_CLOCK_LATENCY_PS) $tile_clocks
  utl::info FLW 9160 "cts: [llength $tile_clocks] tile clock pins asked for $::env(TILE_CLOCK_LATENCY_PS) ps of latency"
}
