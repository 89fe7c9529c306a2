# Repair on extracted wires, then fillers, behind the top's detailed route

# The stock route step sets no dont-use list, and its repair would take the platform's
# barred cells. The list of the steps before is set again, with the scan flops free.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]

# Its design repair is left out. On the routed top of run top-23 it buffered 11,008
# nets, most of them long or over the tiles and within their limits, and the routes of
# the new cells then overflowed by 32,978 tracks. Setup and hold are repaired alone.
repair_routed_timing -setup_margin 10 -hold_margin 10 -skip_design \
  -extract_args [list -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]]

# Repair needs free sites, so the fillers go in only after it, and the router runs again
# to mend any spacing that the decap fillers break.
filler_placement $::env(FILL_CELLS)
check_placement
detailed_route {*}$::all_args
