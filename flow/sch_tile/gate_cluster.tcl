# Clock gates of the tile gathered at the centre of the core before the tree is built.
#
# With each gate beside the registers it feeds, the part of the tree that runs in every
# cycle of an awake tile reaches all 114 gates across the tile (87 buffers of each tile in
# layout tile-07, 4.9 mW of the whole design's 16.3 mW at 30% load, run power-04). With
# the gates together, that part is a short trunk, and the wires out to the registers lie
# behind the gates and run only when they open.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set gates [list]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set count [llength $gates]
if { $count == 0 } {
  error "gate_cluster: no clock gates found"
}

# A block of gates, about square, centred on the core's centre. Each gate takes its
# width and two sites, one row, so that legalization has room beside it.
set width [[[lindex $gates 0] getMaster] getWidth]
set pitch_x [expr { $width + 2 * $site_width }]
set columns [expr { int(ceil(sqrt($count * double($row_height) / $pitch_x))) }]
set rows [expr { int(ceil(double($count) / $columns)) }]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set x0 [expr { $centre_x - $columns * $pitch_x / 2 }]
set y0 [expr { $centre_y - $rows * $row_height / 2 }]
set index 0
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
  set column [expr { $index % $columns }]
  set row [expr { $index / $columns }]
  $gate setLocation [expr { $x0 + $column * $pitch_x }] [expr { $y0 + $row * $row_height }]
  $gate setPlacementStatus PLACED
  incr index
}
utl::info FLW 9150 [format "gate_cluster: %d clock gates in %d x %d around (%.2f, %.2f) um" \
  $count $columns $rows [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]

detailed_placement
check_placement
