# Timing and size of a placed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells by kind and threshold; taps count to the utilization only
set cells 0
set flops 0
set scan_flops 0
set clock_gates 0
set buffers 0
set slvt 0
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
  if { [string match {SDF*} $name] } { incr scan_flops }
  if { [string match {DFF*} $name] } { incr flops }
  if { [string match {ICG*} $name] } { incr clock_gates }
  foreach pattern $::env(DONT_USE) {
    if { $pattern ni {SDF* ICG*} && [string match $pattern $name] } {
      incr barred
      break
    }
  }
  if { [string match {BUF*} $name] || [string match {HB*} $name] } { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# scan enable tree, seen from its leaves
set enable_leaves [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if { $enable ne "NULL" && [$enable getNet] ne "NULL" && [string match {SDF*} [[$inst getMaster] getName]] } {
    dict incr enable_leaves [[$enable getNet] getName]
  }
}
set widest_leaf [tcl::mathfunc::max 0 {*}[dict values $enable_leaves]]

# A chain that does not trace stops the report here.
set chain_lengths [scan_trace_chains {scan_in[%d]} {scan_out[%d]}]

puts "\nworst paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nsummary"
puts [format "wns_ps %.1f" [sta::worst_slack -max]]
puts [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts [format "core_um %.2f x %.2f" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
puts [format "utilization_pct %.1f" [expr { 100.0 * $cell_area / $core_area }]]
puts "cells $cells"
puts "scan_flops $scan_flops"
puts "plain_flops $flops"
puts "clock_gates $clock_gates"
puts "buffers $buffers"
puts "dont_use_cells $barred"
puts [format "slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
puts "scan_chains $chain_lengths"
puts "scan_en_leaf_nets [dict size $enable_leaves]"
puts "scan_en_widest_leaf $widest_leaf"
