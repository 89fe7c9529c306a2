# Pins by edge, in port order

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster sch_tile]
plan_derive [$tile_master getWidth] [$tile_master getHeight] [lmap mterm [$tile_master getMTerms] { $mterm getName }]

proc bits { bus low width } {
  set names {}
  for { set bit $low } { $bit < $low + $width } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spread the pins evenly over [from, to] on one edge, on the layer's tracks.
proc place_edge { names edge layer from to } {
  set block [ord::get_db_block]
  set pitch 48
  set offset 12
  set count [llength $names]
  set step [expr { double($to - $from) / $count }]
  set index 0
  foreach name $names {
    if { [$block findBTerm $name] eq "NULL" } {
      error "pins: no port $name"
    }
    set along [expr { $from + round(($index + 0.5) * $step) }]
    set along [expr { (($along - $offset) / $pitch) * $pitch + $offset }]
    switch $edge {
      north { set location [list [plan_um $along] [plan_um $::plan(die_ury)]] }
      south { set location [list [plan_um $along] 0] }
      west { set location [list 0 [plan_um $along]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Arrivals and grants: port i above tile i/4
for { set tile 0 } { $tile < $::plan(tiles) } { incr tile } {
  set names {}
  for { set port [expr { 4 * $tile }] } { $port < 4 * $tile + 4 } { incr port } {
    lappend names "arr_valid\[$port\]"
    lappend names {*}[bits arr_output [expr { 5 * $port }] 5]
    lappend names {*}[bits arr_class [expr { 2 * $port }] 2]
    lappend names "gnt_valid\[$port\]"
    lappend names {*}[bits gnt_output [expr { 5 * $port }] 5]
    lappend names {*}[bits gnt_class [expr { 2 * $port }] 2]
  }
  set west [plan_tile_x $tile]
  place_edge $names north M5 $west [expr { $west + $::plan(tile_width) }]
}

# Crossbar settings: output j below tile j/4
for { set tile 0 } { $tile < $::plan(tiles) } { incr tile } {
  set names {}
  for { set port [expr { 4 * $tile }] } { $port < 4 * $tile + 4 } { incr port } {
    lappend names "xbar_valid\[$port\]"
    lappend names {*}[bits xbar_input [expr { 5 * $port }] 5]
  }
  set west [plan_tile_x $tile]
  place_edge $names south M5 $west [expr { $west + $::plan(tile_width) }]
}

# Clock, slot strobe and crossbar load at the centre of the channel between
# tiles 3 and 4
set centre [expr { [plan_strip_x 3] + $::plan(strip) / 2 }]
place_edge {slot_sync clk} north M5 [expr { $centre - 2000 }] [expr { $centre + 2000 }]
place_edge {xbar_load} south M5 [expr { $centre - 1000 }] [expr { $centre + 1000 }]

# West edge, north to south: resets, AHB-Lite, test. Every scan chain comes in and goes
# out here, its two pins side by side.
set names {rst_n hresetn hsel}
lappend names {*}[bits haddr 0 32] {*}[bits htrans 0 2] hwrite {*}[bits hsize 0 3]
lappend names {*}[bits hburst 0 3] {*}[bits hprot 0 4] hmastlock hready
lappend names {*}[bits hwdata 0 32] hreadyout hresp {*}[bits hrdata 0 32]
lappend names test_mode scan_en
for { set chain 0 } { $chain < 2 * $::plan(tiles) + 2 } { incr chain } {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names bist_start bist_done bist_fail
place_edge [lreverse $names] west M4 [expr { $::plan(core_lly) + 2000 }] [expr { $::plan(core_ury) - 2000 }]

# Every port must have been placed above.
foreach term [$block getBTerms] {
  if { [$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    error "pins: [$term getName] was not placed"
  }
}
