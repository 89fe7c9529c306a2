# Placed top: its own logic, timing at the slow corner and one global route

source [file join [file dirname [info script]] .. common load.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)

# The top's own cells: macros, taps and fill left out
set cells 0
set flops 0
set buffers 0
set slvt 0
set lvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] eq "BLOCK" || [string match {TAPCELL*} $name]
       || [string match {FILLER*} $name] || [string match {DECAP*} $name] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match {*_SL} $name] } { incr slvt }
  if { [string match {*_L} $name] } { incr lvt }
  if { [$master isSequential] && ![string match {ICG*} $name] } { incr flops }
  if { [string match {BUF*} $name] || [string match {HB*} $name] } { incr buffers }
}

# Row area is where the top's cells may go.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $dbu / $dbu }]
}

# Timing before routing
puts "\nworst endpoints"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
puts "\nworst paths"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
set placed_wns [sta::worst_slack -max]
set placed_tns [sta::total_negative_slack -max]

# One global route with the flow's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
write_global_route_segments $reports/route_segments.txt

estimate_parasitics -global_routing
puts "\nworst endpoints after global routing"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
puts "\nworst paths after global routing"
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
set routed_wns [sta::worst_slack -max]
set routed_tns [sta::total_negative_slack -max]

puts "\nsummary"
puts [format "placed_wns_ps %.1f" $placed_wns]
puts [format "placed_tns_ps %.1f" $placed_tns]
puts [format "global_route_wns_ps %.1f" $routed_wns]
puts [format "global_route_tns_ps %.1f" $routed_tns]
puts "top_cells $cells"
puts "top_flops $flops"
puts "top_buffers $buffers"
puts [format "top_cell_area_um2 %.1f" $cell_area]
puts [format "top_row_area_um2 %.1f" $row_area]
puts [format "top_utilization_pct %.1f" [expr { 100.0 * $cell_area / $row_area }]]
puts [format "top_lvt_pct %.1f" [expr { 100.0 * $lvt / $cells }]]
puts [format "top_slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
