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
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/${design}.lef

# The top's rails along the tile's north and south edges lie on the edges, half inside
# the M1 and M2 blockages, which the router takes for shorts (33 in run top-27). Both
# blockages are pulled in by 36 nm there, after an abstract that keeps the shapes near
# the edges has shown that no M1 or M2 metal of the tile lies that close.
set trim 0.036
set near_edges $::env(VIEWS)/${design}_edges.lef
write_abstract_lef -edge_detail 1.0 $near_edges
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set height [expr { double([$die dy]) / $dbu }]
set width [expr { double([$die dx]) / $dbu }]
set layer ""
set in_obs 0
set file [open $near_edges]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*OBS} $line] } { set in_obs 1 }
  if { [regexp {LAYER\s+(\S+)} $line -> name] } { set layer $name }
  if { $in_obs && $layer in {M1 M2} && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
    if { $y1 < $trim || $y2 > $height - $trim } {
      error "views: $layer shape $x1 $y1 $x2 $y2 lies within $trim um of the north or south edge"
    }
  }
}
close $file

set abstract $::env(VIEWS)/${design}.lef
set file [open $abstract]
set text [read $file]
close $file
set full [format "RECT  0 0 %g %g ;" $width $height]
set trimmed [format "RECT  0 %g %g %g ;" $trim $width [expr { $height - $trim }]]
set count 0
foreach layer {M1 M2} {
  set pattern "LAYER $layer ;\n     $full"
  if { [string first $pattern $text] < 0 } {
    error "views: no full $layer blockage in the abstract"
  }
  set text [string map [list $pattern "LAYER $layer ;\n     $trimmed"] $text]
  incr count
}
set file [open $abstract w]
puts -nonewline $file $text
close $file
utl::info FLW 9140 "views: M1 and M2 blockages pulled in by $trim um at the north and south edges"
