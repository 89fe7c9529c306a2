# Tile outline from the netlist's cell area

source [file join [file dirname [info script]] .. common scan.tcl]

# The floorplan step repairs timing too, and sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  set twin [scan_twin_name [$master getName]]
  if { $twin ne "" } {
    set twin_master [$db findMaster $twin]
    set twin_area [expr { double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu }]
    set scan_area [expr { $scan_area + $twin_area - $area }]
  }
}

# The specification's starting utilization: the netlist's cells with their scan flops
# fill at most 58% of a core of about 1.3:1. Repair and the tree add their cells on top.
set utilization 0.58
set aspect 1.3
set core_area [expr { ($cell_area + $scan_area) / $utilization }]

# The width comes from the top's row. Its pitch is a whole number of strap pitches, and
# only a die width whose channel still holds the SRAM column passes, about one width in
# four on the site grid. Of the widths that pass near a 1.3:1 core, the tile takes the
# one whose core, grown to the area on whole rail pairs, comes nearest 1.3:1.
source [file join [file dirname [info script]] .. common tile_row.tcl]
set site_width 0.054
set rail_pair 0.54
set margin 1.08
set sites [expr { round(sqrt($core_area / $aspect) / $site_width) }]
set reach [expr { [lindex $::plan(M5) 1] / round($site_width * 1000) }]
set best ""
for { set count [expr { $sites - $reach }] } { $count <= $sites + $reach } { incr count } {
  set die_nm [expr { $count * round($site_width * 1000) + round(2 * $margin * 1000) }]
  if { ![plan_channel_fits $die_nm] } {
    continue
  }
  set trial_width [expr { $count * $site_width }]
  set trial_height [expr { ceil($core_area / $trial_width / $rail_pair) * $rail_pair }]
  set error [expr { abs($trial_height / $trial_width - $aspect) }]
  if { $best eq "" || $error < [lindex $best 0] } {
    set best [list $error $trial_width $trial_height]
  }
}
if { $best eq "" } {
  error "floorplan: no die width near [format %.3f [expr { $sites * $site_width }]] um leaves the top's channel room for an SRAM column"
}
lassign $best error width height

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

utl::info FLW 9110 [format "outline: cells %.1f um2, scan %.1f um2, core %.3f x %.3f um (%.3f:1), die %s, starting utilization %.2f%%" \
  $cell_area $scan_area $width $height [expr { $height / $width }] $::env(DIE_AREA) \
  [expr { 100 * ($cell_area + $scan_area) / ($width * $height) }]]
