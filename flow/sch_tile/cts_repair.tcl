# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree is built.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency held at a target by buffers at the tree's root (TILE_CLOCK_ROOT_PS, from the
# design's config); the budgets are then read again from the new mean.
if { [info exists ::env(TILE_CLOCK_ROOT_PS)] && $::env(TILE_CLOCK_ROOT_PS) ne "" } {
  source [file join [file dirname [file normalize [info script]]] root_delay.tcl]
  source $::env(TILE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Every request and accept output starts at a scan flop, and most flops came out of
# synthesis in RVT. The flops are barred to keep synthesis from mapping to them, but
# repair must be free to size them and swap their threshold.
unset_dont_use [get_lib_cells */SDF*]

source [file join [file dirname [file normalize [info script]]] .. .. constraints sch_tile.winners.sdc]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

detailed_placement
check_placement -verbose
