# Placed design against its floorplan and scan targets

source [file join [file dirname [info script]] check_common.tcl]

load_layout
if { [catch { source $::env(TARGETS) } message] } {
  puts "FAIL  targets             $message"
  exit 2
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] eq "BLOCK" }]
}

proc is_filler { master } {
  return [expr { [$master getType] eq "CORE_SPACER" || [string match {FILLER*} [$master getName]]
                 || [string match {DECAP*} [$master getName]] }]
}

# Macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  if { [is_macro $inst] } {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

# outline and utilization
check outline {
  set margins [list [expr { [$core xMin] - [$die xMin] }] [expr { [$core yMin] - [$die yMin] }] \
    [expr { [$die xMax] - [$core xMax] }] [expr { [$die yMax] - [$core yMax] }]]
  set wanted [expr { round($target(core_margin_um) * $dbu) }]
  set ok 1
  foreach margin $margins {
    if { $margin != $wanted } {
      set ok 0
    }
  }
  verdict outline $ok "die [um [$die dx]] x [um [$die dy]] um, core margins\
    [join [lmap margin $margins { um $margin }] " "] um (target $target(core_margin_um))"
}

check utilization {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_macro $inst] || [is_filler $master] } {
      continue
    }
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
  }
  if { $row_area == 0 } {
    error "no rows"
  }
  set percent [expr { 100.0 * $cell_area / $row_area }]
  lassign $target(utilization_pct) low high
  verdict utilization [expr { $percent >= $low && $percent <= $high }] \
    [format "%.1f%% of %.0f um2 of rows (band %.1f to %.1f%%)" $percent [expr { $row_area / $dbu / $dbu }] $low $high]
}

# routing and supply layers
proc config_value { name } {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if { ![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value] } {
    error "$name is not set in $::env(FLOW_CONFIG)"
  }
  return $value
}

check routing_layers {
  set low [config_value MIN_ROUTING_LAYER]
  set high [config_value MAX_ROUTING_LAYER]
  lassign $target(routing_layers) target_low target_high
  set tech [ord::get_db_tech]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set outside {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level < $low_level || $level > $high_level } {
          lappend outside [$bterm getName]
        }
      }
    }
  }
  verdict routing_layers [expr { $low eq $target_low && $high eq $target_high && [llength $outside] == 0 }] \
    "flow settings $low to $high (target $target_low to $target_high), [llength $outside] pins outside them"
}

check supply_layer {
  set top_level 0
  set top_layer ""
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [$box getTechLayer]
        if { [$layer getRoutingLevel] > $top_level } {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
    }
  }
  set pin_layers {}
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  verdict supply_layer [expr { $top_layer eq $target(supply_layer) && $pin_layers eq [list $target(supply_layer)] }] \
    "grid up to [expr { $top_layer eq "" ? "none" : $top_layer }], supply pins on\
    [expr { [llength $pin_layers] ? [join $pin_layers " "] : "none" }] (target $target(supply_layer))"
}

# macros: count, orientation, grid, pins on tracks, halos, channels and facing
check macros {
  set found {}
  set ok 1
  foreach {master count orient} $target(macros) {
    set insts [expr { [dict exists $macros $master] ? [dict get $macros $master] : {} }]
    set turned [llength [lsearch -all -inline -not [lmap inst $insts { $inst getOrient }] $orient]]
    if { [llength $insts] != $count || $turned > 0 } {
      set ok 0
    }
    lappend found "[llength $insts] $master ($count), $turned not $orient"
  }
  set expected [lmap {master count orient} $target(macros) { set master }]
  foreach master [dict keys $macros] {
    if { $master ni $expected } {
      set ok 0
      lappend found "[llength [dict get $macros $master]] $master not expected"
    }
  }
  verdict macros $ok [expr { [llength $found] ? [join $found "; "] : "none, as expected" }]
}

check macro_grid {
  if { [llength $target(macro_grid)] == 0 } {
    verdict macro_grid [expr { [dict size $macros] == 0 }] "no grid set, [dict size $macros] macro masters"
  } else {
    lassign $target(macro_grid) master step_x step_y
    set grid_x [expr { round($step_x * $dbu) }]
    set grid_y [expr { round($step_y * $dbu) }]
    set off {}
    set insts [expr { [dict exists $macros $master] ? [dict get $macros $master] : {} }]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if { ($x - [$die xMin]) % $grid_x != 0 || ($y - [$die yMin]) % $grid_y != 0 } {
        lappend off "[$inst getName] at [um $x] [um $y]"
      }
    }
    verdict macro_grid [expr { [llength $insts] > 0 && [llength $off] == 0 }] \
      "[llength $insts] $master on the grid of $step_x x $step_y um, [llength $off] off it[first_names $off]"
  }
}

# Track lines of a layer along one axis, as {origin count step} patterns
proc track_patterns { layer axis } {
  set patterns {}
  foreach grid [$::block getTrackGrids] {
    if { [[$grid getTechLayer] getName] ne $layer } {
      continue
    }
    if { $axis eq "x" } {
      for { set index 0 } { $index < [$grid getNumGridPatternsX] } { incr index } {
        lappend patterns [$grid getGridPatternX $index]
      }
    } else {
      for { set index 0 } { $index < [$grid getNumGridPatternsY] } { incr index } {
        lappend patterns [$grid getGridPatternY $index]
      }
    }
  }
  return $patterns
}

set track_cache [dict create]
proc on_track { layer axis value } {
  set key "$layer $axis"
  if { ![dict exists $::track_cache $key] } {
    dict set ::track_cache $key [track_patterns $layer $axis]
  }
  foreach pattern [dict get $::track_cache $key] {
    lassign $pattern origin count step
    set offset [expr { $value - $origin }]
    if { $offset >= 0 && $offset % $step == 0 && $offset / $step < $count } {
      return 1
    }
  }
  return 0
}

# Tracks cross a vertical layer in x and a horizontal one in y.
proc pin_on_track { layer box } {
  lassign $box x0 y0 x1 y1
  if { [$layer getDirection] eq "VERTICAL" } {
    return [on_track [$layer getName] x [expr { ($x0 + $x1) / 2 }]]
  }
  return [on_track [$layer getName] y [expr { ($y0 + $y1) / 2 }]]
}

check macro_pins {
  set pins 0
  set off {}
  foreach inst [concat {*}[dict values $macros]] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          break
        }
        break
      }
      if { $layer eq "" || $layer eq "NULL" } {
        continue
      }
      incr pins
      if { ![pin_on_track $layer [box_list [$iterm getBBox]]] } {
        lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict macro_pins [expr { [llength $off] == 0 }] \
    "$pins macro pins, [llength $off] off the tracks[first_names $off]"
}

check macro_halos {
  set keepouts {}
  foreach {master halo} $target(halos) {
    lassign [lmap value $halo { expr { round($value * $dbu) }}] west south east north
    if { ![dict exists $macros $master] } {
      error "no $master to keep out around"
    }
    foreach inst [dict get $macros $master] {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      lappend keepouts [list [expr { $x0 - $west }] [expr { $y0 - $south }] [expr { $x1 + $east }] [expr { $y1 + $north }]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if { [is_macro $inst] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [box_list [$inst getBBox]]
    foreach keepout $keepouts {
      if { [overlaps $box $keepout] } {
        lappend cells [$inst getName]
        break
      }
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    foreach keepout $keepouts {
      if { [overlaps $box $keepout] } {
        incr rows
        break
      }
    }
  }
  verdict macro_halos [expr { [llength $cells] == 0 && $rows == 0 }] \
    "[llength $keepouts] keep-outs, [llength $cells] cells and $rows rows in them[first_names $cells]"
}

check channels {
  if { [llength $target(channel)] == 0 } {
    verdict channels [expr { [dict size $macros] == 0 }] "no channels between macros"
  } else {
    lassign $target(channel) master limit
    set insts [lsort -integer -index 0 [lmap inst [dict get $macros $master] { list [[$inst getBBox] xMin] $inst }]]
    set widest 0
    set narrowest ""
    for { set index 1 } { $index < [llength $insts] } { incr index } {
      set west [lindex $insts [expr { $index - 1 }] 1]
      set east [lindex $insts $index 1]
      set gap [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]
      set widest [expr { max($widest, $gap) }]
      set narrowest [expr { $narrowest eq "" ? $gap : min($narrowest, $gap) }]
    }
    verdict channels [expr { $narrowest ne "" && $narrowest >= 0 && $widest <= round($limit * $dbu) }] \
      "[llength $insts] $master, channels [um $narrowest] to [um $widest] um (at most $limit)"
  }
}

proc first_index { name } {
  if { ![regexp {[0-9]+} $name index] } {
    return ""
  }
  return [expr { $index }]
}

check macro_facing {
  if { [llength $target(facing)] == 0 } {
    verdict macro_facing [expr { [dict size $macros] == 0 }] "no macro faces another"
  } else {
    lassign $target(facing) master neighbour side
    if { $side ne "west" } {
      error "only a west side is understood"
    }
    set faults {}
    set insts [dict get $macros $master]
    foreach inst $insts {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getBBox] xMin] != $x0 } {
          lappend faults "[$inst getName] has [[$iterm getMTerm] getName] off its $side edge"
          break
        }
      }
      set nearest ""
      foreach other [dict get $macros $neighbour] {
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        if { $ox1 <= $x0 && $oy0 < $y1 && $y0 < $oy1 && ($nearest eq "" || $ox1 > [[$nearest getBBox] xMax]) } {
          set nearest $other
        }
      }
      if { $nearest eq "" } {
        lappend faults "[$inst getName] has no $neighbour to its $side"
      } elseif { [first_index [$inst getName]] ne [first_index [$nearest getName]] } {
        lappend faults "[$inst getName] faces [$nearest getName]"
      }
    }
    verdict macro_facing [expr { [llength $faults] == 0 }] \
      "[llength $insts] $master with pins on the $side edge towards their own $neighbour, [llength $faults] faults[first_names $faults]"
  }
}

# Pins: edge, layer and place of each port
set pins [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set box ""
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    foreach shape [$bpin getBoxes] {
      set box [list [box_list $shape] [$shape getTechLayer]]
      break
    }
  }
  if { $box eq "" } {
    lappend unplaced $name
    continue
  }
  lassign $box shape layer
  lassign $shape x0 y0 x1 y1
  if { $y1 == [$die yMax] } {
    set edge north
  } elseif { $y0 == [$die yMin] } {
    set edge south
  } elseif { $x1 == [$die xMax] } {
    set edge east
  } elseif { $x0 == [$die xMin] } {
    set edge west
  } else {
    set edge inside
  }
  dict set pins $name [list $edge [$layer getName] $shape $layer]
}

# Position along the edge, growing in the order in which the targets list the groups
proc along { edge shape } {
  lassign $shape x0 y0 x1 y1
  if { $edge in {north south} } {
    return [expr { ($x0 + $x1) / 2 }]
  }
  return [expr { -($y0 + $y1) / 2 }]
}

# Widths of every bus, for the slices
set bus_width [dict create]
foreach name [dict keys $pins] {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    dict incr bus_width $bus
  }
}

proc slice_of { name } {
  if { ![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    return ""
  }
  foreach {slice buses} $::target(slices) {
    if { $bus in $buses } {
      set count [dict get $::bus_width [lindex $buses 0]]
      set width [expr { [dict get $::bus_width $bus] / $count }]
      return [list $slice [expr { $bit / $width }]]
    }
  }
  return ""
}

# Each port goes to the first group it matches: a slice, then a name, then a pattern.
set groups {}
foreach {edge layer tokens} $target(pins) {
  foreach token $tokens {
    if { [regexp {^([a-z_]+):([0-9]+)-([0-9]+)$} $token -> slice first last] } {
      for { set index $first } { $index <= $last } { incr index } {
        lappend groups [list "$slice:$index" $edge $layer]
      }
    } else {
      lappend groups [list $token $edge $layer]
    }
  }
}
set group_names [lmap group $groups { lindex $group 0 }]

set members [dict create]
set strays {}
foreach name [lsort -dictionary [dict keys $pins]] {
  set group ""
  set slice [slice_of $name]
  if { $slice ne "" && [lsearch -exact $group_names [join $slice :]] >= 0 } {
    set group [join $slice :]
  } elseif { [lsearch -exact $group_names $name] >= 0 } {
    set group $name
  } else {
    foreach candidate $group_names {
      if { [string first {[} $candidate] < 0 && [string match $candidate $name] } {
        set group $candidate
        break
      }
    }
  }
  if { $group eq "" } {
    lappend strays $name
  } else {
    dict lappend members $group $name
  }
}

check pin_groups {
  set empty [lmap group $group_names { expr { [dict exists $members $group] ? [continue] : $group } }]
  verdict pin_groups [expr { [llength $unplaced] == 0 && [llength $strays] == 0 && [llength $empty] == 0 }] \
    "[dict size $pins] ports in [llength $group_names] groups, [llength $unplaced] unplaced[first_names $unplaced],\
    [llength $strays] in no group[first_names $strays], [llength $empty] groups empty[first_names $empty]"
}

check pin_edges {
  set wrong {}
  set placed 0
  foreach group $groups {
    lassign $group name edge layer
    if { ![dict exists $members $name] } {
      continue
    }
    foreach pin [dict get $members $name] {
      incr placed
      lassign [dict get $pins $pin] pin_edge pin_layer
      if { $pin_edge ne $edge || $pin_layer ne $layer } {
        lappend wrong "$pin on $pin_edge $pin_layer, not $edge $layer"
      }
    }
  }
  verdict pin_edges [expr { [llength $wrong] == 0 && $placed > 0 }] \
    "$placed pins, [llength $wrong] off their edge or layer[first_names $wrong]"
}

check pin_order {
  set faults {}
  set summary {}
  foreach edge [lsort -unique [lmap group $groups { lindex $group 1 }]] {
    set previous ""
    set previous_end ""
    set ordered 0
    foreach group $groups {
      lassign $group name group_edge
      if { $group_edge ne $edge || ![dict exists $members $name] } {
        continue
      }
      set places {}
      foreach pin [dict get $members $name] {
        lassign [dict get $pins $pin] pin_edge layer shape
        if { $pin_edge eq $edge } {
          lappend places [along $edge $shape]
        }
      }
      if { [llength $places] == 0 } {
        continue
      }
      set start [tcl::mathfunc::min {*}$places]
      if { $previous ne "" && $start <= $previous_end } {
        lappend faults "$edge: $name before the end of $previous"
      }
      set previous $name
      set previous_end [tcl::mathfunc::max {*}$places]
      incr ordered
    }
    lappend summary "$edge $ordered"
  }
  verdict pin_order [expr { [llength $faults] == 0 }] \
    "groups in order on each edge ([join $summary ", "]), [llength $faults] out of order[first_names $faults]"
}

check pin_spans {
  set faults {}
  set count 0
  foreach {pattern edge from to} $target(pin_spans) {
    set length [expr { $edge in {north south} ? [$die dx] : [$die dy] }]
    set origin [expr { $edge in {north south} ? [$die xMin] : [$die yMin] }]
    set matched 0
    dict for {name pin} $pins {
      if { ![string match $pattern $name] && $name ne $pattern } {
        continue
      }
      incr matched
      incr count
      lassign $pin pin_edge layer shape
      lassign $shape x0 y0 x1 y1
      set centre [expr { $edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0 }]
      set share [expr { ($centre - $origin) / $length }]
      if { $pin_edge ne $edge || $share < $from || $share > $to } {
        lappend faults [format "%s at %.3f of %s" $name $share $pin_edge]
      }
    }
    if { $matched == 0 } {
      lappend faults "no port $pattern"
    }
  }
  verdict pin_spans [expr { [llength $faults] == 0 }] \
    "$count pins in their stretches, [llength $faults] outside[first_names $faults]"
}

check pin_corners {
  set limit [expr { round($target(pin_corner_um) * $dbu) }]
  set nearest ""
  set faults {}
  dict for {name pin} $pins {
    lassign $pin edge layer shape
    lassign $shape x0 y0 x1 y1
    if { $edge in {north south} } {
      set distance [expr { min($x0 - [$die xMin], [$die xMax] - $x1) }]
    } else {
      set distance [expr { min($y0 - [$die yMin], [$die yMax] - $y1) }]
    }
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
    if { $distance < $limit } {
      lappend faults $name
    }
  }
  verdict pin_corners [expr { [llength $faults] == 0 && $nearest ne "" }] \
    "nearest pin [um $nearest] um from a corner (at least $target(pin_corner_um)), [llength $faults] closer[first_names $faults]"
}

check pin_tracks {
  set off {}
  dict for {name pin} $pins {
    lassign $pin edge layer_name shape layer
    if { ![pin_on_track $layer $shape] } {
      lappend off $name
    }
  }
  verdict pin_tracks [expr { [llength $off] == 0 }] "[dict size $pins] pins, [llength $off] off the tracks[first_names $off]"
}

# Scan: chains traced from port to port through buffers and inverters
set single_stage [dict create]
proc is_single_stage { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $::single_stage $name] } {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" } {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set ::single_stage $name [expr { ![$master isSequential] && [$master getType] ne "BLOCK"
                                          && $inputs == 1 && $outputs == 1 }]
  }
  return [dict get $::single_stage $name]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_reach { net depth } {
  set inputs {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if { $depth > 16 } {
    return [list $inputs $ports]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend inputs $inst
    } elseif { [is_single_stage $inst] } {
      set next [output_net $inst]
      if { $next ne "NULL" } {
        lassign [scan_reach $next [expr { $depth + 1 }]] more_inputs more_ports
        lappend inputs {*}$more_inputs
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $inputs $ports]
}

proc is_clock_gate { master } {
  foreach pattern $::target(clock_gates) {
    if { [string match $pattern [$master getName]] } {
      return 1
    }
  }
  return 0
}

set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master getType] eq "BLOCK" || [is_clock_gate $master] } {
    continue
  }
  lappend flops $inst
  if { [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" } {
    lappend scan_flops $inst
  }
}

# Follows one chain and returns its flops, or an error that says where it breaks.
proc trace_chain { chain } {
  set in_name [format $::target(scan_in) $chain]
  set out_name [format $::target(scan_out) $chain]
  set in_port [$::block findBTerm $in_name]
  if { $in_port eq "NULL" || [$::block findBTerm $out_name] eq "NULL" } {
    error "no port $in_name or $out_name"
  }
  set net [$in_port getNet]
  set members {}
  while { 1 } {
    if { $net eq "NULL" } {
      error "chain $chain breaks after [llength $members] flops"
    }
    lassign [scan_reach $net 0] inputs ports
    if { [llength $inputs] == 0 && $out_name in $ports } {
      return $members
    }
    if { [llength $inputs] != 1 } {
      error "chain $chain reaches [llength $inputs] scan inputs from net [$net getName] after [llength $members] flops"
    }
    set inst [lindex $inputs 0]
    if { [dict exists $::on_chain [$inst getName]] } {
      error "chain $chain comes back to [$inst getName]"
    }
    dict set ::on_chain [$inst getName] $chain
    lappend members $inst
    set net [output_net $inst]
  }
}

set on_chain [dict create]
set chain_lengths {}
if { $target(scan_stitched) } {
  check scan_chains {
    set faults {}
    foreach chain $target(scan_chains) {
      if { [catch { trace_chain $chain } members] } {
        lappend faults $members
        lappend chain_lengths {}
      } else {
        lappend chain_lengths [llength $members]
      }
    }
    verdict scan_chains [expr { [llength $faults] == 0 }] \
      "[llength $target(scan_chains)] chains of [join $chain_lengths " and "] flops from\
      [string map {%d k} $target(scan_in)] to [string map {%d k} $target(scan_out)], [llength $faults] broken[first_names $faults]"
  }

  check chain_balance {
    set lengths [lsearch -all -inline -not $chain_lengths {}]
    if { [llength $lengths] != [llength $target(scan_chains)] } {
      error "not every chain traced"
    }
    set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
    verdict chain_balance [expr { $spread <= $target(chain_imbalance) }] \
      "lengths differ by $spread (at most $target(chain_imbalance))"
  }

  check scan_flops {
    set plain [expr { [llength $flops] - [llength $scan_flops] }]
    set off [lmap inst $scan_flops { expr { [dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName] } }]
    verdict scan_flops [expr { [llength $flops] > 0 && $plain == 0 && [llength $off] == 0 }] \
      "[llength $flops] flops, $plain without scan, [llength $off] off the chains[first_names $off]"
  }

  # Enables are traced back to the port through buffers and inverters, once a net.
  check scan_enable {
    set traced [dict create]
    set faults {}
    foreach inst $scan_flops {
      set net [[$inst findITerm SE] getNet]
      if { $net eq "NULL" } {
        lappend faults "[$inst getName] has no enable"
        continue
      }
      set start [$net getName]
      if { ![dict exists $traced $start] } {
        set inversions 0
        set source ""
        for { set depth 0 } { $depth < 32 && $source eq "" } { incr depth } {
          set driver ""
          foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
              set source [$bterm getName]
            }
          }
          foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
              set driver [$iterm getInst]
            }
          }
          if { $source ne "" || $driver eq "" || ![is_single_stage $driver] } {
            break
          }
          if { [string match {*INV*} [[$driver getMaster] getName]] } {
            incr inversions
          }
          foreach iterm [$driver getITerms] {
            if { [$iterm isInputSignal] } {
              set net [$iterm getNet]
            }
          }
          if { $net eq "NULL" } {
            break
          }
        }
        dict set traced $start [expr { $source eq $target(scan_enable) && $inversions % 2 == 0 }]
      }
      if { ![dict get $traced $start] } {
        lappend faults "[$inst getName] on $start"
      }
    }
    verdict scan_enable [expr { [llength $scan_flops] > 0 && [llength $faults] == 0 }] \
      "[llength $scan_flops] enables on [dict size $traced] nets, [llength $faults] not driven by\
      $target(scan_enable)[first_names $faults]"
  }
} else {
  check scan_chains {
    set reached {}
    foreach chain $target(scan_chains) {
      set port [$block findBTerm [format $target(scan_in) $chain]]
      if { $port eq "NULL" } {
        error "no port [format $target(scan_in) $chain]"
      }
      if { [$port getNet] ne "NULL" } {
        lappend reached {*}[lindex [scan_reach [$port getNet] 0] 0]
      }
    }
    if { [llength $reached] > 0 } {
      report FAIL scan_chains "[llength $reached] scan inputs are stitched, but the targets say the chains are not"
    } else {
      report SKIP scan_chains "chains [join $target(scan_chains) " and "] are not stitched yet (targets), and reach no scan input"
    }
  }
  report SKIP scan_flops "[llength $flops] flops, [llength $scan_flops] of them scan flops, not held to scan until the chains are stitched"
}

finish check_floorplan
