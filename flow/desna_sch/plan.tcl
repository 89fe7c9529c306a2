# Floorplan of the top, derived from the tile's size (nm)

source [file join [file dirname [info script]] .. common tile_row.tcl]

set ::plan(margin) 2160
set ::plan(west) 12960
set ::plan(sram_height) 42000
set ::plan(sram_gap) 960
set ::plan(tiles) 8

# The core's M6 straps, as ::plan(M5)
set ::plan(M6) {2000 8640 288 672}

# A strap just outside a macro's edge breaks the rules there. An M5 pair's vias within
# a few tens of nm of a tile's M4 pins left 585 router markers at 110 nm (run top-30) and
# 154 at 114 nm (run top-51), and an M6 strap 16 nm below the tiles met each tile's
# south-west corner within the corner spacing. The plan keeps every strap this far from
# the tiles' east, south and north edges and the SRAMs' west edges.
set ::plan(strap_clearance) 432

proc plan_round_up { value step } {
  return [expr { (($value + $step - 1) / $step) * $step }]
}

# A band's height follows from the wires along it. Over a tile next to a pair node, the
# tile's requests of the band's outputs run to the pair and the pair's result runs on to
# the quad, while the winners, the accepts (up to four a output), the bin maps and about
# 80 wires of the configuration bus pass by. A band carries about 26 of them per um on
# M2, M4 and M6: at 14-bit keys, 944 wires left 49 tracks of overflow in bands of
# 36.72 um and 375 gcell edges short of tracks in bands of 34.56 um (runs top-71f and
# top-71e).
set ::plan(wires_per_um) 26
set ::plan(config_wires) 80

proc plan_bits { pins bus } {
  return [llength [lsearch -all -glob $pins "$bus\\\[*"]]
}

proc plan_derive { tile_width tile_height pins } {
  set ::plan(tile_width) $tile_width
  set ::plan(tile_height) $tile_height

  set outputs [plan_bits $pins req_valid]
  if { $outputs == 0 } {
    error "plan: the tile has no req_valid pins"
  }
  set request [expr { [plan_bits $pins req_valid] + [plan_bits $pins req_key] + [plan_bits $pins req_rank] }]
  set winner [expr { [plan_bits $pins win_valid] + [plan_bits $pins win_input] }]
  set ::plan(band_wires) [expr { $request + ($winner + 4 * $outputs) / 2 + [plan_bits $pins bin_map]
                                 + $::plan(config_wires) }]
  set band [expr { int(ceil(double($::plan(band_wires)) / $::plan(wires_per_um) * 1000)) }]
  set ::plan(band_north) [plan_round_up $band $::plan(grid_y)]

  # The row moves north by whole grid steps until the M6 straps clear the tiles' edges.
  set ::plan(band_south) $::plan(band_north)
  for { set step 0 } { $step < 4 } { incr step } {
    set below [plan_strap_clearance $::plan(band_south) low M6]
    set above [plan_strap_clearance [expr { $::plan(band_south) + $tile_height }] high M6]
    if { min($below, $above) >= $::plan(strap_clearance) } {
      break
    }
    incr ::plan(band_south) $::plan(grid_y)
  }
  if { $step == 4 } {
    error "plan: no row height keeps the M6 straps $::plan(strap_clearance) nm from the tiles"
  }

  set ::plan(pitch) [plan_pitch $tile_width]
  set ::plan(channel) [expr { $::plan(pitch) - $tile_width }]
  if { ![plan_channel_fits $tile_width] } {
    error "plan: a channel of $::plan(channel) nm holds no SRAM column"
  }

  # The row moves east by whole grid steps until the tiles' east edges lie midway
  # between two M5 strap pairs.
  lassign $::plan(M5) centre strap_pitch width pair
  set gap_middle [expr { $centre - $width / 2 + $pair + ($strap_pitch - $pair) / 2 }]
  set best_distance $strap_pitch
  for { set shift 0 } { $shift < $strap_pitch } { incr shift $::plan(grid_x) } {
    set edge [expr { ($::plan(west) + $shift + $tile_width - $gap_middle) % $strap_pitch }]
    set distance [expr { min($edge, $strap_pitch - $edge) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set ::plan(row_shift) $shift
    }
  }

  set ::plan(core_llx) $::plan(margin)
  set ::plan(core_lly) $::plan(margin)
  set ::plan(tile_y) [expr { $::plan(core_lly) + $::plan(band_south) }]
  set tile_top [plan_round_up [expr { $::plan(tile_y) + $tile_height }] $::plan(grid_y)]
  set ::plan(core_urx) [expr { $::plan(core_llx) + $::plan(west) + $::plan(row_shift) + $::plan(tiles) * $::plan(pitch) }]
  set ::plan(core_ury) [expr { $tile_top + $::plan(band_north) }]
  set ::plan(die_urx) [expr { $::plan(core_urx) + $::plan(margin) }]
  set ::plan(die_ury) [expr { $::plan(core_ury) + $::plan(margin) }]

  # SRAM column east of each tile: the wrapper strip, then SRAM 1 (south) and
  # SRAM 0 (north), centred on the tile
  set column [expr { 2 * $::plan(sram_height) + $::plan(sram_gap) }]
  if { $tile_height < $column } {
    error "plan: a tile $tile_height nm high is lower than its SRAM column"
  }
  set ::plan(sram_dy) [expr { (($tile_height - $column) / 2 / 48) * 48 }]

  # The pitch is whole strap pitches, so tile 0 and its SRAMs stand for every column.
  set ::plan(tile_clearance) [plan_strap_clearance \
    [expr { [plan_tile_x 0] + $tile_width - $::plan(core_llx) }] high M5]
  set ::plan(sram_clearance) [plan_strap_clearance [expr { [plan_sram_x 0] - $::plan(core_llx) }] low M5]
  if { min($::plan(tile_clearance), $::plan(sram_clearance)) < $::plan(strap_clearance) } {
    error "plan: M5 straps $::plan(tile_clearance) nm east of a tile and $::plan(sram_clearance) nm\
      west of an SRAM, less than $::plan(strap_clearance)"
  }
}

# Distance from a macro's edge, counted from the core's edge, to the nearest strap of a
# layer on the free side of the edge, high (east or north) or low (west or south). A
# strap across the edge lies over the macro, and the grid leaves it out.
proc plan_strap_clearance { at side layer } {
  lassign $::plan($layer) centre pitch width pair
  set first [expr { $centre - $width / 2 }]
  set nearest $pitch
  foreach start [list $first [expr { $first + $pair - $width }]] {
    set into [expr { ($at - $start) % $pitch }]
    if { $side eq "high" } {
      set distance [expr { ($pitch - $into) % $pitch }]
    } else {
      set distance [expr { ($into - $width) % $pitch }]
    }
    set nearest [expr { min($nearest, $distance) }]
  }
  return $nearest
}

proc plan_tile_x { tile } {
  return [expr { $::plan(core_llx) + $::plan(west) + $::plan(row_shift) + $tile * $::plan(pitch) }]
}

proc plan_strip_x { tile } {
  return [plan_round_up [expr { [plan_tile_x $tile] + $::plan(tile_width) }] $::plan(site)]
}

proc plan_sram_x { tile } {
  return [expr { [plan_strip_x $tile] + $::plan(strip) }]
}

proc plan_sram_y { memory } {
  set south [expr { $::plan(tile_y) + $::plan(sram_dy) }]
  if { $memory == 1 } {
    return $south
  }
  return [expr { $south + $::plan(sram_height) + $::plan(sram_gap) }]
}

proc plan_um { nm } {
  return [format %.3f [expr { $nm / 1000.0 }]]
}

# As a script: DIE_AREA and CORE_AREA in um from the tile's LEF
if { [info exists argv0] && [file tail $argv0] eq "plan.tcl" } {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  close $lef
  if { ![regexp {MACRO sch_tile.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height] } {
    error "plan: no sch_tile SIZE in [lindex $argv 0]"
  }
  set pins [lmap {match name} [regexp -all -inline {\n\s*PIN\s+(\S+)} $text] { set name }]
  plan_derive [expr { round($width * 1000) }] [expr { round($height * 1000) }] $pins
  puts "0 0 [plan_um $::plan(die_urx)] [plan_um $::plan(die_ury)]\
    [plan_um $::plan(core_llx)] [plan_um $::plan(core_lly)] [plan_um $::plan(core_urx)] [plan_um $::plan(core_ury)]"
}
