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
    if { ![$master isSequential] } {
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

# Chains of equal length, split by x and snaked by location. Falling-edge flops go last in a
# chain, since a rising-edge flop behind one would need a lockup latch.
proc scan_stitch_chains { chain_count enable_port in_pattern out_pattern {column_um 6.0} } {
  set block [ord::get_db_block]
  set flops [scan_flops $block]
  set count [llength $flops]
  if { $count == 0 } {
    utl::error FLW 9102 "scan: no scan flops to stitch"
  }

  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_location $inst] 0] $inst }]]
  set enable_net [scan_port_net $block $enable_port]

  set lengths {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $count / $chain_count }]
    set last [expr { ($chain + 1) * $count / $chain_count - 1 }]
    set members [lmap pair [lrange $by_x $first $last] { lindex $pair 1 }]
    set ordered [scan_snake_order $members $column_um]

    set rising {}
    set falling {}
    foreach inst $ordered {
      if { [string match {SDFL*} [[$inst getMaster] getName]] } {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }

    set previous [scan_port_net $block [format $in_pattern $chain]]
    foreach inst [concat $rising $falling] {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [scan_output_net $block $inst]
    }
    scan_drive_output $block [format $out_pattern $chain] $previous
    lappend lengths [llength $ordered]
  }

  utl::info FLW 9103 "scan: $count flops in $chain_count chains of $lengths"
}

# What a net reaches through buffers and inverters: scan inputs of flops, and ports.
proc scan_reach { net depth } {
  set flops {}
  set ports [$net getBTerms]
  if { $depth > 8 } {
    return [list $flops $ports]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend flops $inst
    } elseif { [string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lassign [scan_reach [$output getNet] [expr { $depth + 1 }]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

# Follows each chain from its input port through SI and QN, and through the buffers and
# inverters that repair put in between, to its output port. Returns the chain lengths, and
# fails where a chain breaks, forks or leaves a scan flop out.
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
      lassign [scan_reach $net 0] flops ports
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
