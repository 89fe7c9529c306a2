# Standard-cell power of a level at the typical corner, one window of activity per workload

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# The power analysis gives every pin of a clock network the clock's full rate and
# ignores the dump there, which would hide the clock gates. The clock is therefore
# made virtual, with its period kept for the activity's rate.
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk_activity -period $period

# parasitics, each tile copy with its own extracted file at the top
read_spef $::env(SPEF)
set tiles [get_cells -quiet -filter "ref_name == sch_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set srams [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]

set corner [sta::cmd_corner]
set out [open $::env(RESULTS) w]
puts $out "design $::env(DESIGN) tiles [llength $tiles] srams [llength $srams]"

# The power of a hierarchical instance is that of its leaf cells, which the tile's flat
# netlist has one level down.
proc cells_power { cells corner } {
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sums [lmap sum $sums value [sta::instance_power $cell $corner] { expr { $sum + $value } }]
  }
  return $sums
}

proc write_power { out label values } {
  lassign $values internal switching leakage total
  puts $out [format "%s %.6e %.6e %.6e %.6e" $label $internal $switching $leakage $total]
}

# One activity file per workload; the tile level reads it once for each tile in place.
foreach {workload saif} $::env(ACTIVITY) {
  foreach scope $::env(SCOPES) {
    read_saif -scope $scope $saif
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    puts $out "annotation $workload $scope [join [split [string trim $annotation] \n] { ; }]"

    set power [sta::design_power $corner]
    write_power $out "power $workload $scope total" [lrange $power 0 3]
    foreach tile $tiles {
      write_power $out "power $workload $scope [get_full_name $tile]" \
        [cells_power [get_cells [get_full_name $tile]/*] $corner]
    }
    foreach sram $srams {
      write_power $out "power $workload $scope [get_full_name $sram]" \
        [sta::instance_power $sram $corner]
    }
    report_power > $::env(REPORTS)/power_${workload}_[string map {/ _} $scope].rpt
  }
}
close $out
puts "power results in $::env(RESULTS)"
