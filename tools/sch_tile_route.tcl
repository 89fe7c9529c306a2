# Repair on extracted wires, then fillers, behind the tile's detailed route

# The stock route step sets no dont-use list, and its repair would take the platform's
# barred cells. The list of the steps before is set again, with the scan flops free.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]

# Repair needs free sites, so the fillers go in only after it. The decap fillers carry M1
# shapes, so the router runs again, with the stock step's arguments, to mend any spacing
# they break.
# Every net is extracted exactly, since the outputs miss by a few ps at most and the
# quick pricing of the others is about 2% off. Small gains count for the same reason.
repair_routed_timing -setup_margin 10 -hold_margin 10 -all_gains \
  -extract_args [list -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules] -exact]

filler_placement $::env(FILL_CELLS)
check_placement
detailed_route {*}$::all_args
