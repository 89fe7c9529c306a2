# Legal placement, legal macros and connected supplies of a placed design

source [file join [file dirname [info script]] check_common.tcl]

load_layout
set block [ord::get_db_block]
set core [$block getCoreArea]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# standard cells
check placement {
  set file [file join $report_dir placement_faults.rpt]
  file delete $file
  set failed [catch { check_placement -verbose -report_file_name $file } message]
  set cells [llength [lsearch -all -not [lmap inst [$block getInsts] { [$inst getMaster] getType }] BLOCK]]
  verdict placement [expr { !$failed }] \
    "$cells cells[expr { $failed ? ", faults in [file tail $file]: $message" : " legally placed" }]"
}

# Macros must be fixed, inside the core and apart from each other.
check macros_legal {
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  verdict macros_legal [expr { [llength $faults] == 0 }] \
    "[llength $macros] macros, [llength $faults] faults[first_names $faults]"
}

# Every supply pin of every instance is on a supply net of its own kind.
check supply_pins {
  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind ni {POWER GROUND} } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $kind } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict supply_pins [expr { $pins > 0 && [llength $open] == 0 }] \
    "$pins supply pins, [llength $open] not on a supply net[first_names $open]"
}

foreach net_name {VDD VSS} {
  check grid_$net_name {
    set file [file join $report_dir grid_$net_name.rpt]
    file delete $file
    set failed [catch { check_power_grid -net $net_name -error_file $file } message]
    verdict grid_$net_name [expr { !$failed }] \
      "[expr { $failed ? "shapes apart, see [file tail $file]: $message" : "every shape joined" }]"
  }
}

finish check_placed
