# Regions of the top's logic

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster sch_tile]
set sram_master [$db findMaster fakeram7_256x32]
plan_derive [$tile_master getWidth] [$tile_master getHeight] [lmap mterm [$tile_master getMTerms] { $mterm getName }]

# Logic in the regions is placed at this density, and the rest of each band is
# left to the wires.
set region_density 0.52

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_combinational { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] ne "BLOCK" && ![$master isSequential] }]
}

# Merges a label into an instance's, and returns the new label, or nothing where
# it did not change. A cell reached from two outputs is shared.
proc merge_label { array_name inst output mask } {
  upvar 1 $array_name labels
  if { ![info exists labels($inst)] } {
    set labels($inst) [list $output $mask]
    return $labels($inst)
  }
  lassign $labels($inst) old_output old_mask
  if { $old_output eq "shared" } {
    return ""
  }
  if { $old_output != $output } {
    set labels($inst) [list shared 0]
    return ""
  }
  if { ($old_mask | $mask) == $old_mask } {
    return ""
  }
  set labels($inst) [list $output [expr { $old_mask | $mask }]]
  return $labels($inst)
}

# Forward through the combinational cells from each seed net, and label every cell
# and every register reached with the seed's output and a mask of its sources.
proc trace_cones { seeds label_array register_array } {
  upvar 1 $label_array labels
  upvar 1 $register_array registers
  set queue $seeds
  while { [llength $queue] > 0 } {
    set next {}
    foreach item $queue {
      lassign $item net output mask
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] getType] eq "BLOCK" } {
          continue
        }
        if { ![is_combinational $inst] } {
          merge_label registers $inst $output $mask
          continue
        }
        set label [merge_label labels $inst $output $mask]
        if { $label ne "" } {
          foreach out [output_nets $inst] {
            lappend next [list $out $output [lindex $label 1]]
          }
        }
      }
    }
    set queue $next
  }
}

# Tiles and SRAMs by index, as in the macro placement
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set indices [regexp -all -inline {[0-9]+} [$inst getName]]
  if { [$inst getMaster] eq $tile_master } {
    dict set tiles [lindex $indices 0] $inst
  } elseif { [$inst getMaster] eq $sram_master } {
    if { [llength $indices] == 1 } {
      set indices [list [expr { [lindex $indices 0] / 2 }] [expr { [lindex $indices 0] % 2 }]]
    }
    dict lappend srams [lindex $indices 0] $inst
  }
}

# Widths of a request's fields, from the tile's pins
foreach field {valid key rank} {
  set pins($field) 0
}
foreach mterm [$tile_master getMTerms] {
  if { [regexp {^req_(valid|key|rank)\[} [$mterm getName] -> field] } {
    incr pins($field)
  }
}
set field_width(valid) 1
set field_width(key) [expr { $pins(key) / $pins(valid) }]
set field_width(rank) [expr { $pins(rank) / $pins(valid) }]

# Request cones: tile t's request for output j reaches the pair, then the quad
# registers. The mask holds one bit a tile.
set seeds {}
dict for {tile inst} $tiles {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq "NULL" || ![regexp {^req_(valid|key|rank)\[([0-9]+)\]$} $pin -> field bit] } {
      continue
    }
    lappend seeds [list [$iterm getNet] [expr { $bit / $field_width($field) }] [expr { 1 << $tile }]]
  }
}
array set request_cells {}
array set quad_registers {}
trace_cones $seeds request_cells quad_registers

# Root cones: from the quad registers to the winner registers. Accept cones: from
# the tiles' accepts to the mask and setting registers. Both sit at the root.
set seeds {}
foreach {inst label} [array get quad_registers] {
  lassign $label output mask
  if { $output ne "shared" } {
    foreach net [output_nets $inst] {
      lappend seeds [list $net $output 1]
    }
  }
}
dict for {tile inst} $tiles {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [regexp {^acc_valid\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> output] } {
      lappend seeds [list [$iterm getNet] $output 1]
    }
  }
}
array set root_cells {}
array set root_registers {}
trace_cones $seeds root_cells root_registers

# Band and node of each cell: the first half of the outputs north of the tiles, the
# second half south. Pair and quad cells go to the band's strip, and the root, mask
# and winner cells to its centre.
set north_outputs [expr { $pins(valid) / 2 }]
set members [dict create]
foreach {inst label} [concat [array get request_cells] [array get quad_registers]] {
  lassign $label output mask
  if { $output ne "shared" } {
    dict lappend members [list [expr { $output < $north_outputs ? "north" : "south" }] strip] $inst
  }
}
foreach {inst label} [concat [array get root_cells] [array get root_registers]] {
  lassign $label output mask
  if { $output ne "shared" && ![info exists quad_registers($inst)] } {
    dict lappend members [list [expr { $output < $north_outputs ? "north" : "south" }] root] $inst
  }
}

# Step cones: each group of outputs reduces its root keys to a group key in its own
# band, so that only the group keys cross the channel between tiles 3 and 4. With the
# north root keys taken south, 846 nets had to cross there at 14-bit keys, against 776
# tracks (run top-72).
set seeds {}
set group_registers 0
foreach inst [$block getInsts] {
  if { [regexp {group_key\\?\[} [$inst getName]] && [[$inst getMaster] isSequential] } {
    incr group_registers
  }
}
set outputs_per_group [expr { $pins(valid) * $field_width(key) / $group_registers }]
foreach inst [$block getInsts] {
  if { ![regexp {root_key_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set group [expr { $bit / $field_width(key) / $outputs_per_group }]
  foreach net [output_nets $inst] {
    lappend seeds [list $net $group 1]
  }
}
array set step_cells {}
array set step_registers {}
trace_cones $seeds step_cells step_registers
set step_count 0
foreach {inst label} [concat [array get step_cells] [array get step_registers]] {
  lassign $label group mask
  if { $group ne "shared" && ![info exists root_registers($inst)] && ![info exists root_cells($inst)] } {
    set first_output [expr { $group * $outputs_per_group }]
    dict lappend members [list [expr { $first_output < $north_outputs ? "north" : "south" }] root] $inst
    incr step_count
  }
}
puts "bands: $step_count cells of the step's group keys, $outputs_per_group outputs a group"

proc cell_area { insts } {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

proc make_region { name boxes insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Boxes between two heights of a band, measured from the tile row outwards
proc band_box { band x0 x1 from to } {
  set tile_top [expr { $::plan(tile_y) + $::plan(tile_height) }]
  if { $band eq "north" } {
    return [list $x0 [expr { $tile_top + $from }] $x1 [expr { $tile_top + $to }]]
  }
  return [list $x0 [expr { $::plan(tile_y) - $to }] $x1 [expr { $::plan(tile_y) - $from }]]
}

# The pair and quad cells lie in a strip along the tile row, next to the tiles'
# request pins, and the placer picks their x, so that each output's pair node sits
# between the pins of its two tiles. The root of every output sits in a window over
# the channel between tiles 3 and 4, the full height of the band. The rest of each
# band is left to the wires. Both are sized for their cells at the region density,
# with room for as much again, which repair took in earlier runs.
set growth 2.0
set strip_x0 [plan_tile_x 0]
set strip_x1 [expr { [plan_tile_x [expr { $::plan(tiles) - 1 }]] + $::plan(pitch) }]
set centre [expr { ([plan_strip_x 3] + [plan_tile_x 4]) / 2 }]
foreach band {north south} {
  set band_height [expr { $band eq "north" ? $::plan(core_ury) - $::plan(tile_y) - $::plan(tile_height)
                                           : $::plan(tile_y) - $::plan(core_lly) }]
  set root [dict get $members [list $band root]]
  set width [expr { [cell_area $root] * $growth / $region_density / $band_height }]
  set width [plan_round_up [expr { int($width) }] $::plan(grid_x)]
  set root_x0 [expr { $centre - $width / 2 }]
  set root_x1 [expr { $root_x0 + $width }]
  make_region "root_$band" [list [band_box $band $root_x0 $root_x1 0 $band_height]] $root

  set strip [dict get $members [list $band strip]]
  set length [expr { $strip_x1 - $strip_x0 - $width }]
  set height [expr { [cell_area $strip] * $growth / $region_density / $length }]
  set height [plan_round_up [expr { int($height) }] 270]
  make_region "reduction_$band" [list [band_box $band $strip_x0 $root_x0 0 $height] \
    [band_box $band $root_x1 $strip_x1 0 $height]] $strip
  puts "bands: $band strip of [llength $strip] cells, [plan_um $height] um high,\
    root window of [llength $root] cells, [plan_um $width] um wide"
}

# AHB-Lite slave at the west end, next to its pins: the cells that the bus inputs
# reach before a register, and those registers. Its inputs arrive 610 ps into the
# cycle, which leaves no time to cross the die.
set seeds {}
foreach term [$block getBTerms] {
  if { [regexp {^h} [$term getName]] && [$term getIoType] eq "INPUT" && [$term getName] ne "hresetn"
       && [$term getNet] ne "NULL" } {
    lappend seeds [list [$term getNet] 0 1]
  }
}
array set bus_cells {}
array set bus_registers {}
trace_cones $seeds bus_cells bus_registers
set bus [concat [array names bus_cells] [array names bus_registers]]
make_region "bus_slave" [list [list $::plan(core_llx) $::plan(core_lly) [plan_tile_x 0] $::plan(core_ury)]] $bus
puts "bands: bus slave of [llength $bus] cells, [format %.0f [expr { [cell_area $bus] / 1e6 }]] um2, at the west end"

# Wrapper strips: the multiplexers in front of each SRAM's inputs
dict for {tile insts} $srams {
  set drivers {}
  foreach sram $insts {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [is_combinational [$driver getInst]] } {
          lappend drivers [$driver getInst]
        }
      }
    }
  }
  set drivers [lsort -unique $drivers]
  set x0 [plan_strip_x $tile]
  set box [list $x0 [plan_sram_y 1] [expr { $x0 + $::plan(strip) }] [expr { [plan_sram_y 0] + $::plan(sram_height) }]]
  make_region "wrapper_$tile" [list $box] $drivers
  puts "bands: wrapper strip of tile $tile, [llength $drivers] cells"
}

# Channel pockets. The channels between the tiles carry the wires between the bands, and
# their free ends north and south of each SRAM column hold no logic: a cell placed there
# has pins that those wires must reach at the channel's crowded mouth, and the router
# laid such nets four to five times longer than their pins ask, over the slew limit
# behind a BUFx24 (runs top-76 and top-77). The columns where taps and edge cells stand
# stay open, since the detailed placer stops on a fixed cell under a blockage.
set fixed_spans [list]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend fixed_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pockets 0
for {set tile 0} {$tile < $::plan(tiles)} {incr tile} {
  set x0 [expr { [plan_tile_x $tile] + $::plan(tile_width) }]
  set x1 [expr { $x0 + $::plan(channel) }]
  set tile_top [expr { $::plan(tile_y) + $::plan(tile_height) }]
  foreach {y0 y1} [list $::plan(tile_y) [plan_sram_y 1] [expr { [plan_sram_y 0] + $::plan(sram_height) }] $tile_top] {
    if { $y1 <= $y0 } {
      continue
    }
    set cuts [list]
    foreach span $fixed_spans {
      lassign $span fx0 fy0 fx1 fy1
      if { $fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1 } {
        lappend cuts [list $fx0 $fx1]
      }
    }
    set left $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if { $cx0 > $left } {
        odb::dbBlockage_create $block $left $y0 $cx0 $y1
        incr pockets
      }
      set left [expr { max($left, $cx1) }]
    }
    if { $x1 > $left } {
      odb::dbBlockage_create $block $left $y0 $x1 $y1
      incr pockets
    }
  }
}
puts "bands: $pockets blockages over the channel pockets, around their taps and edge cells"
