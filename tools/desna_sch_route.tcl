# Repair on extracted wires, then fillers, behind the top's detailed route

# The stock route step sets no dont-use list, and its repair would take the platform's
# barred cells. The list of the steps before is set again, with the scan flops free.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]

# Its design repair is left out. On the routed top of run top-23 it buffered 11,008
# nets, most of them long or over the tiles and within their limits, and the routes of
# the new cells then overflowed by 32,978 tracks. Setup and hold are repaired alone.
#
# -all_gains: without it the repair leaves setup alone where the routed slack plus the
# margin lies more than a tenth of the period below zero. The routed top of release 1.2
# came to it at -63.3 ps and was repaired to +10.5; those on the two-level tile came at
# -105.2 and -158.6 ps (runs top-47, top-53), got hold repair only, and reached the ECO
# 105 to 159 ps short, which its sizing alone did not recover.
repair_routed_timing -setup_margin 10 -hold_margin 10 -skip_design -all_gains \
  -extract_args [list -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]]

# Repair needs free sites, so the fillers go in only after it, and the router runs again
# to mend any spacing that the decap fillers break.
filler_placement $::env(FILL_CELLS)
check_placement
detailed_route {*}$::all_args
