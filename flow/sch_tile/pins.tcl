# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set die_height [expr { double([$die yMax] - [$die yMin]) / $dbu }]

# bits of each bus, by index
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] } {
    dict lappend buses $bus [list $index $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc bus_bits { buses bus {first ""} {count ""} } {
  if { ![dict exists $buses $bus] } {
    error "pins: no port $bus"
  }
  set names [lmap bit [lsort -integer -index 0 [dict get $buses $bus]] { lindex $bit 1 }]
  if { $first eq "" } {
    return $names
  }
  return [lrange $names $first [expr { $first + $count - 1 }]]
}

# Field widths follow from the ports, so a wider tag moves the pins along.
set outputs [llength [bus_bits $buses req_valid]]
set key_width [expr { [llength [bus_bits $buses req_key]] / $outputs }]
set rank_width [expr { [llength [bus_bits $buses req_rank]] / $outputs }]
set winner_width [expr { [llength [bus_bits $buses win_input]] / $outputs }]

proc output_slice { buses output key_width rank_width winner_width } {
  return [concat \
    [bus_bits $buses req_valid $output 1] \
    [bus_bits $buses req_key [expr { $output * $key_width }] $key_width] \
    [bus_bits $buses req_rank [expr { $output * $rank_width }] $rank_width] \
    [bus_bits $buses win_valid $output 1] \
    [bus_bits $buses win_input [expr { $output * $winner_width }] $winner_width] \
    [bus_bits $buses acc_valid $output 1]]
}

set west_outputs {}
set east_outputs {}
set south_outputs {}
for { set output 0 } { $output < $outputs } { incr output } {
  set slice [output_slice $buses $output $key_width $rank_width $winner_width]
  if { $output < $outputs / 4 } {
    lappend west_outputs {*}$slice
  } elseif { $output < $outputs / 2 } {
    lappend east_outputs {*}$slice
  } else {
    lappend south_outputs {*}$slice
  }
}

# Control buses by pattern, in this order; a bus that a later RTL adds to a group joins it.
proc control_bits { buses patterns } {
  set bits {}
  set taken {}
  foreach pattern $patterns {
    foreach bus [lsort [dict keys $buses $pattern]] {
      if { $bus ni $taken } {
        lappend taken $bus
        lappend bits {*}[bus_bits $buses $bus]
      }
    }
  }
  return $bits
}

set west_control [control_bits $buses {
  rst_n arr_valid arr_output arr_class arr_* gnt_valid gnt_output gnt_class gnt_*
  slot_phase slot_pointer slot_step slot_close_bin slot_close_drop slot_* bin_map}]
set east_control [control_bits $buses {
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_done cfg_rdata cfg_busy cfg_*
  tile_id tile_* test_mode scan_en scan_in scan_out}]

set north [concat $west_outputs $west_control clk $east_control $east_outputs]
set clock_index [llength [concat $west_outputs $west_control]]

set mem0 {}
set mem1 {}
foreach field {ce we addr wdata rdata} {
  lappend mem0 {*}[bus_bits $buses mem0_$field]
  lappend mem1 {*}[bus_bits $buses mem1_$field]
}

# Every port must have found its edge.
set placed [concat $north $south_outputs $mem0 $mem1]
if { [llength [lsort -unique $placed]] != [llength [$block getBTerms]] } {
  error "pins: [llength $placed] pins on the edges for [llength [$block getBTerms]] ports"
}

# Pins sit on the tracks of make_tracks.tcl: M5 across the north and south edges, M4 on the east.
set track_offset 0.012
set track_pitch 0.048
set corner_keepout 1.5

proc track_position { track offset pitch } {
  return [format "%.3f" [expr { $offset + $track * $pitch }]]
}

set half_tracks [expr { int(($die_width / 2 - $corner_keepout) / $track_pitch) }]
set centre_track [expr { round(($die_width / 2 - $track_offset) / $track_pitch) }]

set widest_side [expr { max($clock_index, [llength $north] - 1 - $clock_index) }]
set pitch [expr { $half_tracks / $widest_side }]
if { $pitch < 2 } {
  error "pins: [llength $north] pins do not fit the north edge"
}
set index 0
foreach name $north {
  set x [track_position [expr { $centre_track + ($index - $clock_index) * $pitch }] $track_offset $track_pitch]
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  incr index
}

set pitch [expr { 2 * $half_tracks / [llength $south_outputs] }]
set first_track [expr { $centre_track - ([llength $south_outputs] - 1) * $pitch / 2 }]
set index 0
foreach name $south_outputs {
  set x [track_position [expr { $first_track + $index * $pitch }] $track_offset $track_pitch]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# SRAM 0 lies to the north-east of the tile and SRAM 1 to the south-east.
set half_height_tracks [expr { int(($die_height / 2 - $corner_keepout) / $track_pitch) }]
foreach {names half} [list $mem0 1 $mem1 0] {
  set pitch [expr { min(4, $half_height_tracks / ([llength $names] + 1)) }]
  set middle [expr { round(($die_height * (1 + 2 * $half) / 4 - $track_offset) / $track_pitch) }]
  set first_track [expr { $middle + ([llength $names] - 1) * $pitch / 2 }]
  set index 0
  foreach name $names {
    set y [track_position [expr { $first_track - $index * $pitch }] $track_offset $track_pitch]
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    incr index
  }
}

utl::info FLW 9120 "pins: [llength $north] north, [llength $south_outputs] south, [llength $mem0] and [llength $mem1] east"
