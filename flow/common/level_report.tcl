# Utilization, clock latency and skew of one level at one corner

source [file join [file dirname [info script]] read_layout.tcl]
source $::env(SET_RC_TCL)

proc fail { message } {
  puts "error: $message"
  exit 1
}

proc load_parasitics { } {
  if { [info exists ::env(SPEF)] } {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# The constraints' loads are timed right only once the wires are read again.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]

# Extracted wires must cover every net that a check depends on.
if { [info exists ::env(SPEF)] } {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation] } {
    fail "parasitic annotation report not understood"
  }
  set bare 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match {Found *} $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
         && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0 } {
      continue
    }
    if { [get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF" } {
      puts "no parasitics: $name"
      incr bare
    }
  }
  if { $bare > 0 } {
    fail "$bare timed nets without parasitics"
  }
}

# rows and cells
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr { $row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $dbu / $dbu }]
}
if { $row_area == 0.0 } {
  fail "no rows in $::env(ODB)"
}
set logic_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros [$inst getName]
  } elseif { [string match {FILLER*} $name] || [string match {DECAP*} $name] } {
    set fill_area [expr { $fill_area + $area }]
  } elseif { [string match {TAPCELL*} $name] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
  }
}

# Clock arrivals without derates, at flops and at macro clock pins apart. Clock gates
# are left out, since their enable checks are not register to register.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram7_256x32]
set flop_late {}
set flop_early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [get_full_name [get_cells -of_objects $pin]] in $macros } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "-INF" || $early eq "INF" } {
    fail "no clock at [get_full_name $pin]"
  }
  lappend flop_late $late
  lappend flop_early $early
}
if { [llength $flop_late] == 0 } {
  fail "no flop clock pins"
}
set macro_late {}
foreach name $macros {
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
      lappend macro_late [get_property $pin arrival_max_rise]
    }
  }
}

set clock_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr clock_buffers
      }
    }
  }
}

proc mean { values } {
  return [expr { [::tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

puts "\nclock latency"
report_clock_latency -digits 1

set flop_max [tcl::mathfunc::max {*}$flop_late]
set flop_min [tcl::mathfunc::min {*}$flop_early]
puts "\nsummary"
puts "design $design"
puts "stage $::env(STAGE)"
puts "corner $::env(CORNER)"
puts "wires [expr { [info exists ::env(SPEF)] ? {extracted} : {estimated} }]"
puts "database $::env(ODB) [string range [lindex [exec sha1sum $::env(ODB)] 0] 0 11]"
puts [format "row_area_um2 %.1f" $row_area]
puts [format "logic_area_um2 %.1f" $logic_area]
puts [format "tap_area_um2 %.1f" $tap_area]
puts [format "fill_area_um2 %.1f" $fill_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "utilization_pct %.2f" [expr { 100.0 * ($logic_area + $tap_area) / $row_area }]]
puts [format "utilization_fill_pct %.2f" [expr { 100.0 * ($logic_area + $tap_area + $fill_area) / $row_area }]]
puts "flops [llength $flop_late]"
puts "clock_drivers $clock_buffers"
puts [format "clock_min_ps %.1f" $flop_min]
puts [format "clock_max_ps %.1f" $flop_max]
puts [format "clock_mean_ps %.1f" [mean $flop_late]]
puts [format "clock_skew_ps %.1f" [expr { $flop_max - $flop_min }]]
if { [llength $macro_late] > 0 } {
  puts [format "macro_clock_ps %.1f %.1f %d" [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] [llength $macro_late]]
} else {
  puts "macro_clock_ps none"
}
puts "end summary"
