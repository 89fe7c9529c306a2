# Scan flops and chains, built by odb

# DFFHQNxN and DFFLQNxN take SDFHxN and SDFLxN of the same threshold. Both store D and show it
# on QN, and the scan twin shows SI there under SE, so the chains keep their polarity.
proc scan_twin_name { master_name } {
  if { [regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match {SDF[HL]x*} [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# The new cell takes the old one's name, so that registers still pair with the RTL's by name.
proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set name [$inst getName]
    set twin_name [scan_twin_name [$master getName]]
    if { $twin_name eq "" } {
      if { ![string match {ICG*} [$master getName]] && ![string match {SDF*} [$master getName]] } {
        lappend left "$name ([$master getName])"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if { $twin eq "NULL" } {
      error "scan: no master $twin_name for $name"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$iterm isSpecial] } {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    set new [odb::dbInst_create $block $twin "${name}__scan"]
    foreach {pin net} $pins {
      [$new findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  }

  utl::info FLW 9100 "scan: $swapped flops swapped for their scan twins"
  if { [llength $left] > 0 } {
    utl::error FLW 9101 "scan: flops without a scan twin: [lrange $left 0 9]"
  }
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in an even number of columns about column_um wide, down the first column
# and up the next, so that a chain that starts at the north edge ends there too.
proc scan_snake_order { flops column_um } {
  set keyed {}
  foreach inst $flops {
    lappend keyed [concat [scan_location $inst] [list $inst]]
  }
  set xs [lmap k $keyed { lindex $k 0 }]
  set left [tcl::mathfunc::min {*}$xs]
  set span [expr { [tcl::mathfunc::max {*}$xs] - $left + 1 }]
  set columns [expr { max(2, 2 * round($span / (2.0 * [ord::microns_to_dbu $column_um]))) }]

  set by_column [dict create]
  foreach k $keyed {
    lassign $k x y inst
    set column [expr { min($columns - 1, int(($x - $left) * $columns / $span)) }]
    dict lappend by_column $column [list $y $inst]
  }

  set ordered {}
  for { set column 0 } { $column < $columns } { incr column } {
    if { ![dict exists $by_column $column] } {
      continue
    }
    if { $column % 2 == 0 } {
      set members [lsort -integer -decreasing -index 0 [dict get $by_column $column]]
    } else {
      set members [lsort -integer -increasing -index 0 [dict get $by_column $column]]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

# Orders flops out along the northern half of their rows and back along the southern half,
# each half snaked in columns, so that a chain starts and ends at the west end of its flops.
proc scan_loop_order { flops column_um } {
  set by_y [lsort -integer -decreasing -index 0 [lmap inst $flops { list [lindex [scan_location $inst] 1] $inst }]]
  set half [expr { [llength $by_y] / 2 }]
  set outward [lmap pair [lrange $by_y 0 [expr { $half - 1 }]] { lindex $pair 1 }]
  set back [lmap pair [lrange $by_y $half end] { lindex $pair 1 }]
  return [concat [scan_snake_order $outward $column_um] [lreverse [scan_snake_order $back $column_um]]]
}

proc scan_port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_net_has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Ties and buffers that held a scan output low are removed once nothing reads them.
proc scan_remove_dead_drivers { net } {
  while { $net ne "NULL" && ![scan_net_has_loads $net] } {
    set driver_net "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            set driver_net [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    set net $driver_net
  }
}

proc scan_drive_output { block port_name net } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    scan_remove_dead_drivers $old
  }
  $bterm connect $net
}

proc scan_output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on a flop that matches one of the patterns, such as a synchronizer's
# first stage, whose output would then reach a scan output as well. The last flop that
# matches none is moved to the end.
proc scan_keep_off_end { flops patterns } {
  set last [expr { [llength $flops] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set name [[lindex $flops $index] getName]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
        break
      }
    }
    if { !$matched } {
      break
    }
  }
  if { $index < 0 } {
    error "scan: every flop of a chain matches $patterns"
  }
  if { $index == $last } {
    return $flops
  }
  set moved [lindex $flops $index]
  utl::info FLW 9104 "scan: [$moved getName] moved to the end of its chain, ahead of [[lindex $flops $last] getName]"
  return [concat [lreplace $flops $index $index] [list $moved]]
}

# Chains of equal length, snaked by location. Falling-edge flops go last in a chain, since a
# rising-edge flop behind one would need a lockup latch. Chains are numbered from first_chain
# in the port names. With ends north, the flops are split by x and every chain starts and
# ends at the north edge. With ends west, they are split by y, north first, and every chain
# loops out from the west end and back (scan_loop_order).
proc scan_stitch_chains { chain_count enable_port in_pattern out_pattern {column_um 6.0} {first_chain 0} {not_last {}} {ends north} } {
  set block [ord::get_db_block]
  set flops [scan_flops $block]
  set count [llength $flops]
  if { $count == 0 } {
    utl::error FLW 9102 "scan: no scan flops to stitch"
  }

  switch $ends {
    north { set by_place [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_location $inst] 0] $inst }]] }
    west { set by_place [lsort -integer -decreasing -index 0 [lmap inst $flops { list [lindex [scan_location $inst] 1] $inst }]] }
    default { error "scan: chains end at the north or the west, not $ends" }
  }
  set enable_net [scan_port_net $block $enable_port]

  set lengths {}
  set wire 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $count / $chain_count }]
    set last [expr { ($chain + 1) * $count / $chain_count - 1 }]
    set members [lmap pair [lrange $by_place $first $last] { lindex $pair 1 }]
    if { $ends eq "west" } {
      set ordered [scan_loop_order $members $column_um]
    } else {
      set ordered [scan_snake_order $members $column_um]
    }

    set rising {}
    set falling {}
    foreach inst $ordered {
      if { [string match {SDFL*} [[$inst getMaster] getName]] } {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }

    if { [llength $falling] > 0 } {
      set falling [scan_keep_off_end $falling $not_last]
    } else {
      set rising [scan_keep_off_end $rising $not_last]
    }

    set port_index [expr { $first_chain + $chain }]
    set previous [scan_port_net $block [format $in_pattern $port_index]]
    set last_location {}
    foreach inst [concat $rising $falling] {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [scan_output_net $block $inst]
      set location [scan_location $inst]
      if { [llength $last_location] } {
        set wire [expr { $wire + abs([lindex $location 0] - [lindex $last_location 0])
                         + abs([lindex $location 1] - [lindex $last_location 1]) }]
      }
      set last_location $location
    }
    scan_drive_output $block [format $out_pattern $port_index] $previous
    lappend lengths [llength $ordered]
  }

  utl::info FLW 9103 [format "scan: %d flops in %d chains of %s, %.0f um from flop to flop" \
    $count $chain_count $lengths [ord::dbu_to_microns $wire]]
}

# The scan output of a block that matches its scan input pin, by the chain patterns, or
# nothing where the pin is not a scan input.
proc scan_block_output { iterm in_pattern out_pattern } {
  set pin [[$iterm getMTerm] getName]
  if { [scan $pin $in_pattern index] != 1 || [format $in_pattern $index] ne $pin } {
    return ""
  }
  set output [[$iterm getInst] findITerm [format $out_pattern $index]]
  if { $output eq "NULL" } {
    return ""
  }
  return $output
}

# Splits located items {x y item} at the median of the longer side of their box.
proc scan_bisect { items } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

# One buffer of the enable tree over located input pins, or over the buffers below it.
# Returns the new buffer's input pin, located at the buffer, and the buffers made.
proc scan_enable_node { block leaf_master branch_master items leaf_fanout name } {
  set count 1
  set master $leaf_master
  if { [llength $items] > $leaf_fanout } {
    set master $branch_master
    set parts {}
    foreach half [scan_bisect $items] {
      lappend parts {*}[expr { [llength $half] > $leaf_fanout ? [scan_bisect $half] : [list $half] }]
    }
    set children {}
    set index 0
    foreach part $parts {
      set child [scan_enable_node $block $leaf_master $branch_master $part $leaf_fanout "${name}_$index"]
      lappend children [lrange $child 0 2]
      incr count [lindex $child 3]
      incr index
    }
    set items $children
  }

  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $net
  set x 0
  set y 0
  foreach item $items {
    lassign $item item_x item_y iterm
    $iterm disconnect
    $iterm connect $net
    set x [expr { $x + $item_x }]
    set y [expr { $y + $item_y }]
  }
  set x [expr { $x / [llength $items] }]
  set y [expr { $y / [llength $items] }]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A] $count]
}

# Buffer tree from the enable port to every load of its net: leaves of at most
# leaf_fanout pins, and four branches a buffer above them, split by location.
proc scan_buffer_enable { enable_port leaf_name branch_name {leaf_fanout 12} } {
  set block [ord::get_db_block]
  foreach name [list $leaf_name $branch_name] {
    if { [[ord::get_db] findMaster $name] eq "NULL" } {
      error "scan: no master $name"
    }
  }
  set leaf_master [[ord::get_db] findMaster $leaf_name]
  set branch_master [[ord::get_db] findMaster $branch_name]
  set net [scan_port_net $block $enable_port]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend items [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
  }
  lassign [scan_enable_node $block $leaf_master $branch_master $items $leaf_fanout scan_enable] x y root count
  $root connect $net

  # The enable has time to spare, and repair spends it on area: it turned the tree into
  # strings of 40 small buffers. The tree is therefore kept as built, and only the wire
  # from the port to its root is left to repair.
  foreach inst [$block getInsts] {
    if { [string match scan_enable* [$inst getName]] && [[$inst getMaster] getName] in [list $leaf_name $branch_name] } {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  utl::info FLW 9105 "scan: $enable_port reaches [llength $items] pins through $count buffers"
}

# A two-input AND passes a chain in test mode when its other input comes from the test
# mode port through buffers alone. Such a gate only holds the chain low outside test mode.
proc scan_test_gate { inst iterm {test_port test_mode} } {
  foreach input [$inst getITerms] {
    if { ![$input isInputSignal] || [[$input getMTerm] getName] eq [[$iterm getMTerm] getName] } {
      continue
    }
    set net [$input getNet]
    for { set depth 0 } { $depth <= 128 && $net ne "NULL" } { incr depth } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $test_port } {
          return 1
        }
      }
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]
           && ![string match {HB*} [[$driver getMaster] getName]] } {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }
  return 0
}

# What a net reaches through buffers and inverters: scan inputs of flops, and ports. A block,
# such as a hardened tile with chains of its own, is crossed from its scan input to the
# scan output of the same index, and a gate that holds a chain low outside test mode from
# its chain input to its output. The tiles' chains cross the strip to the west edge and back,
# with up to 50 repeaters on the way (run scan-06c), so up to 128 cells are followed.
proc scan_reach { net depth {in_pattern ""} {out_pattern ""} } {
  set flops {}
  set ports [$net getBTerms]
  if { $depth > 128 } {
    return [list $flops $ports]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next {}
    if { [string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend flops $inst
    } elseif { [string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend next $output
        }
      }
    } elseif { [[$inst getMaster] isBlock] && $in_pattern ne "" } {
      set next [scan_block_output $iterm $in_pattern $out_pattern]
    } elseif { [string match {AND2x*} $master] && [scan_test_gate $inst $iterm] } {
      set next [list [$inst findITerm Y]]
    }
    foreach output $next {
      if { [$output getNet] ne "NULL" } {
        lassign [scan_reach [$output getNet] [expr { $depth + 1 }] $in_pattern $out_pattern] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

# Follows each chain from its input port through SI and QN, and through the buffers and
# inverters that repair put in between, to its output port. Returns the chain lengths, and
# fails where a chain breaks, forks or leaves a scan flop out. A chain that runs through a
# block counts only the flops outside it.
proc scan_trace_chains { in_pattern out_pattern } {
  set block [ord::get_db_block]
  set lengths {}
  set seen [dict create]
  for { set chain 0 } { [$block findBTerm [format $in_pattern $chain]] ne "NULL" } { incr chain } {
    set net [[$block findBTerm [format $in_pattern $chain]] getNet]
    set end [$block findBTerm [format $out_pattern $chain]]
    set length 0
    while { 1 } {
      if { $net eq "NULL" } {
        error "scan: chain $chain breaks after $length flops"
      }
      lassign [scan_reach $net 0 $in_pattern $out_pattern] flops ports
      if { [lsearch -exact $ports $end] >= 0 && [llength $flops] == 0 } {
        break
      }
      if { [llength $flops] != 1 } {
        error "scan: chain $chain goes on to [llength $flops] flops from net [$net getName] after $length flops"
      }
      set inst [lindex $flops 0]
      if { [dict exists $seen [$inst getName]] } {
        error "scan: [$inst getName] stands twice in the chains"
      }
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set count [llength [scan_flops $block]]
  if { [dict size $seen] != $count } {
    error "scan: chains hold [dict size $seen] of $count scan flops"
  }
  return $lengths
}
