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
# fill 58% of a core of 1.3:1. Repair and the tree add their cells on top of that.
set utilization 0.58
set aspect 1.3
set core_area [expr { ($cell_area + $scan_area) / $utilization }]

# Width on the site grid, height on whole rail pairs, margin on both.
set site_width 0.054
set rail_pair 0.54
set margin 1.08
set width [expr { ceil(sqrt($core_area / $aspect) / $site_width) * $site_width }]
set height [expr { ceil($width * $aspect / $rail_pair) * $rail_pair }]

# Held outline. The top's SRAM columns sit on the M4 tracks only at this tile width and
# height, and a tile one site wider or one rail pair taller left router markers at the
# SRAM pins. A netlist that rounds up past it keeps it while its cells fill at most 58.7%.
# The serial comparison of tags drew 3,728 um2 of cells and 299 of scan, 58.62%.
set held_width 72.684
set held_height 94.500
set held_utilization [expr { ($cell_area + $scan_area) / ($held_width * $held_height) }]
if { ($width > $held_width || $height > $held_height) && $held_utilization <= 0.587 } {
  utl::info FLW 9111 [format "outline: held at %.3f x %.3f um, starting utilization %.2f%%" \
    $held_width $held_height [expr { 100 * $held_utilization }]]
  set width $held_width
  set height $held_height
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

utl::info FLW 9110 [format "outline: cells %.1f um2, scan %.1f um2, core %.2f x %.2f um, die %s" \
  $cell_area $scan_area $width $height $::env(DIE_AREA)]
