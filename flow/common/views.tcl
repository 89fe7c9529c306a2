# Abstract and timing view of a placed block, one corner a session

source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN)
set corner $::env(CORNER_NAME)
write_timing_model -library_name ${design}_${corner} -cell_name $design $::env(VIEWS)/${design}_${corner}.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/${design}.lef
