# Timing, clock tree and size of the tile behind its tree, one corner and mode a session

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Extracted wires where the tile is routed, else estimates with the tree's wires on M5
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
proc load_parasitics { } {
  if { [info exists ::env(SPEF)] } {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets take the register nearest the mean clock arrival as their reference,
# which needs the wires. Their loads are read with the constraints, after the wires, so
# the wires are read again.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells by kind and threshold
set cells 0
set slvt 0
set buffers 0
set clock_buffers 0
set clock_gates 0
set barred 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match {FILLER*} $name] || [string match {DECAP*} $name] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match {TAPCELL*} $name] } {
    continue
  }
  incr cells
  if { [string match {*_SL} $name] } { incr slvt }
  if { [string match {ICG*} $name] } { incr clock_gates }
  foreach pattern $::env(DONT_USE) {
    if { $pattern ni {SDF* ICG*} && [string match $pattern $name] } {
      incr barred
      break
    }
  }
  if { [string match {BUF*} $name] || [string match {HB*} $name] } {
    incr buffers
    set output [$inst findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# clock arrival at every register clock pin, the clock gates' too, late and early
set clock_pins [all_registers -clock_pins]
set late {}
set early {}
foreach pin $clock_pins {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set latest [tcl::mathfunc::max {*}$late]
set earliest [tcl::mathfunc::min {*}$early]
set mean [expr { [::tcl::mathop::+ {*}$late] / double([llength $late]) }]

puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

puts "\nlimits"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nclock tree"
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Flop arrivals without derates: their spread, and how far the registers on port paths
# lie from the mean
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set flop_pins [all_registers -clock_pins -edge_triggered]
set arrivals {}
foreach pin $flop_pins {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set values [dict values $arrivals]
set flop_mean [expr { [::tcl::mathop::+ {*}$values] / double([llength $values]) }]

set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni {clk scan_en test_mode} } {
    lappend inputs $port
  }
}
set port_cells [get_cells -quiet -of_objects [concat \
  [get_fanin -to [all_outputs] -startpoints_only] \
  [get_fanout -from $inputs -endpoints_only]]]
set offsets [dict create]
foreach pin [get_pins -quiet -of_objects $port_cells] {
  set name [get_full_name $pin]
  if { [dict exists $arrivals $name] } {
    dict set offsets $name [expr { [dict get $arrivals $name] - $flop_mean }]
  }
}
puts "\nport registers furthest from the mean clock arrival"
foreach {name offset} [lrange [lsort -stride 2 -index 1 -real $offsets] 0 9] {
  puts [format "%8.1f  %s" $offset $name]
}
set offsets [dict values $offsets]

puts "\nsummary"
puts [format "setup_wns_ps %.1f" $setup_wns]
puts [format "setup_tns_ps %.1f" $setup_tns]
puts [format "hold_wns_ps %.1f" $hold_wns]
puts [format "hold_tns_ps %.1f" $hold_tns]
puts [format "clock_pins %d" [llength $clock_pins]]
puts [format "insertion_ps %.1f to %.1f, mean %.1f" $earliest $latest $mean]
puts [format "flop_arrival_ps %.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $flop_mean]
puts [format "port_register_offset_ps %.1f to %.1f, %d registers" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
puts [format "core_um %.2f x %.2f" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
puts [format "utilization_pct %.1f" [expr { 100.0 * $cell_area / $core_area }]]
puts "cells $cells"
puts "buffers $buffers"
puts "clock_buffers $clock_buffers"
puts "clock_gates $clock_gates"
puts "dont_use_cells $barred"
puts [format "slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]

# The router's own count, where the tile is routed
if { [info exists ::env(DRC_REPORT)] } {
  set file [open $::env(DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "router_violations $violations"
}
