# Static IR drop of a level's supplies, with the cell powers of each workload

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

# The power analysis gives every pin of a clock network the clock's full rate and
# ignores the dump there, which would hide the clock gates. The clock is therefore
# made virtual, with its period kept for the activity's rate.
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk_activity -period $period
read_spef $::env(SPEF)

# The platform gives M8 and M9 no resistance, and the grid analysis stops without one.
# These are the values of the kit's extraction rules.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Sources, one file per net: x, y, size in microns and the volts of the net
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc write_sources { path points volts size } {
  set out [open $path w]
  foreach point $points {
    lassign $point x y
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $out
}

if { $::env(SOURCES) eq "pins" } {
  # The tile is fed where the top's M7 straps cross its M6 supply pins. The crossings
  # are taken every strap pitch along each pin, from half a pitch in.
  set pitch $::env(STRAP_PITCH)
  foreach net_name {VDD VSS} {
    set points {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] ne $::env(PIN_LAYER) } {
            continue
          }
          set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
          set x0 [expr { double([$box xMin]) / $dbu }]
          set x1 [expr { double([$box xMax]) / $dbu }]
          for { set x [expr { $x0 + $pitch / 2 }] } { $x < $x1 } { set x [expr { $x + $pitch }] } {
            lappend points [list $x $y]
          }
        }
      }
    }
    if { [llength $points] == 0 } {
      error "ir: no $::env(PIN_LAYER) pins on $net_name"
    }
    set volts [expr { $net_name eq "VDD" ? $supply : 0.0 }]
    write_sources $::env(WORK)/sources_$net_name.txt $points $volts $::env(SOURCE_SIZE)
    puts "sources $net_name [llength $points] points"
  }
} else {
  # bump feed points from the floorplan, a list of {net x y}
  foreach net_name {VDD VSS} {
    set points {}
    set file [open $::env(SOURCES)]
    foreach line [split [read $file] \n] {
      if { [lindex $line 0] eq $net_name } {
        lappend points [lrange $line 1 2]
      }
    }
    close $file
    if { [llength $points] == 0 } {
      error "ir: no sources for $net_name in $::env(SOURCES)"
    }
    set volts [expr { $net_name eq "VDD" ? $supply : 0.0 }]
    write_sources $::env(WORK)/sources_$net_name.txt $points $volts $::env(SOURCE_SIZE)
    puts "sources $net_name [llength $points] points"
  }
}

# Powers given by value: the tiles at the top (from the flat power run) and the SRAMs,
# each at least the SRAM floor. A file of {instance watts} lines per workload.
proc set_instance_powers { path } {
  if { $path eq "" } {
    return
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [llength $line] == 2 } {
      lassign $line name watts
      set_pdnsim_inst_power -inst $name -power $watts
      puts "power of $name set to $watts W"
    }
  }
  close $file
}

# A cell on a piece of grid that is cut off from the sources would stop the analysis.
# Such cells are taken off the net for this run only, and counted, so that the
# summary fails on them and the rest of the grid still gets its figure.
proc detach_cut_off_cells { block net_name } {
  set errors $::env(WORK)/grid_check_$net_name.txt
  file delete $errors
  if { ![catch { check_power_grid -net $net_name -error_file $errors }] } {
    return 0
  }
  set boxes {}
  set file [open $errors]
  foreach line [split [read $file] \n] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  if { [llength $boxes] == 0 } {
    error "ir: $net_name fails the grid check and $errors names no shape"
  }
  set dbu [$block getDefUnits]
  set detached {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set pin [$iterm getBBox]
    set px0 [expr { double([$pin xMin]) / $dbu }]
    set py0 [expr { double([$pin yMin]) / $dbu }]
    set px1 [expr { double([$pin xMax]) / $dbu }]
    set py1 [expr { double([$pin yMax]) / $dbu }]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0 } {
        lappend detached [[$iterm getInst] getName]
        $iterm disconnect
        break
      }
    }
  }

  # the cut-off shapes themselves, vias included
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set bx0 [expr { double([$sbox xMin]) / $dbu }]
      set by0 [expr { double([$sbox yMin]) / $dbu }]
      set bx1 [expr { double([$sbox xMax]) / $dbu }]
      set by1 [expr { double([$sbox yMax]) / $dbu }]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $bx0 >= $x0 - 1e-3 && $bx1 <= $x1 + 1e-3 && $by0 >= $y0 - 1e-3 && $by1 <= $y1 + 1e-3 } {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  puts "cut off $net_name [llength $detached] cells and $removed shapes: [lrange $detached 0 9]"
  return [llength $detached]
}

foreach net_name {VDD VSS} {
  detach_cut_off_cells $block $net_name
}

# cells whose supply pin is on no net draw no current in the analysis
foreach net_name {VDD VSS} {
  set loose {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $net_name]
    if { $iterm ne "NULL" && $iterm ne "" && [$iterm getNet] eq "NULL" } {
      lappend loose [$inst getName]
    }
  }
  puts "unconnected $net_name [llength $loose] cells: [lrange $loose 0 4]"
}

set corner [sta::cmd_corner]
foreach {workload saif scope powers} $::env(ACTIVITY) {
  read_saif -scope $scope $saif
  set_instance_powers $powers
  set total [lindex [sta::design_power $corner] 3]
  puts [format "cell power %s %.6e W" $workload $total]

  foreach net_name {VDD VSS} {
    set voltages $::env(WORK)/voltage_${workload}_${net_name}.csv
    file delete $voltages
    analyze_power_grid -net $net_name -vsrc $::env(WORK)/sources_$net_name.txt \
      -voltage_file $voltages -error_file $::env(WORK)/grid_errors_$net_name.txt
    puts "voltages $workload $net_name $voltages"
  }
}
