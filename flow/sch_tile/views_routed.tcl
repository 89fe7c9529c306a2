# Abstract and timing view of the routed tile, one corner a session

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The view's constraints hold the clock alone, so that no driving cell of the slow
# library counts into the arcs of the fast view.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set design $::env(DESIGN)
set corner $::env(CORNER_NAME)
write_timing_model -library_name ${design}_${corner} -cell_name $design $::env(VIEWS)/${design}_${corner}.lib
# The top's rails run up to the tile's edges. A blockage over the whole tile would touch
# their ends, so the 2.16 um along the edges keep their own shapes, where the tile has
# only its core margin and its pins.
write_abstract_lef -edge_detail 2.16 $::env(VIEWS)/${design}.lef
