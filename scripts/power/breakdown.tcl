# Power of the whole design by cell category and register group, one window per workload

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# The clock is made virtual as in the power run, so the clock gates count.
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk_activity -period $period

read_spef $::env(SPEF)
set tiles [get_cells -filter "ref_name == sch_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set corner [sta::cmd_corner]
set out [open $::env(RESULTS) w]

# Clock network, traced from the clock port through buffers, inverters and clock gates
# into the tiles. Every sink on it keeps the nearest gate above it.
set clock_cells [dict create]
set tree_gate [dict create]
set sink_gate [dict create]
set gate_outputs [dict create]
set queue [list [list [get_nets clk] free]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net gate
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property $cell is_hierarchical]} {
      lappend queue [list [get_nets [get_full_name $pin]] $gate]
    } elseif {[get_property $cell is_clock_gate]} {
      if {![get_property $pin is_clock]} continue
      dict set clock_cells $cell_name gate
      set gclk [get_pins -of_objects $cell -filter "direction == output"]
      dict set gate_outputs $cell_name $gclk
      lappend queue [list [get_nets -of_objects $gclk] $cell_name]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set clock_cells $cell_name tree
      dict set tree_gate $cell_name $gate
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [list [get_nets -of_objects $output] $gate]
      }
    } else {
      dict set sink_gate $cell_name $gate
    }
  }
}
puts "clock network: [dict size $seen] nets, [dict size $clock_cells] buffers and gates,\
  [dict size $sink_gate] sinks"

# Register groups of the tile and of the top, by instance name
set tile_groups {
  leads     {^g_input\[\d+\]\.u_row\.g_group\[\d+\]\.u_group\.leads\[}
  backlog   {^g_input\[\d+\]\.u_row\.g_group\[\d+\]\.u_group\.(backlog_state|class_pointer|fresh)\[}
  stages    {^(u_request\.|g_input\[\d+\]\.u_accept\.|acc_valid\[)}
  memory    {^g_port\[\d+\]\.u_port\.}
  config    {^u_config\.}
  row       {^g_input\[\d+\]\.u_row\.}
  control   {.}
}
set top_groups {
  match     {^u_match\.}
  result    {^u_result\.}
  arrival   {^u_arrival_capture\.}
  bus       {^u_bus_slave\.}
  bist      {^u_bist\.}
  slot      {^u_slot_control\.}
  control   {.}
}

proc register_group { name groups } {
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
}

# Category of every leaf cell
set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set members [list]
set flops [list]
set flop_clocks [list]
set srams [list]
foreach cell $cells {
  set name [get_full_name $cell]
  if {[regexp {^(u_tile_\d+)/(.*)$} $name -> tile local]} {
    set level tiles
    set groups $tile_groups
  } else {
    set level top
    set local $name
    set groups $top_groups
  }
  if {[get_property $cell is_memory]} {
    set kind sram
    lappend srams $cell
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_[dict get $clock_cells $name]
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_unreached
  } elseif {[get_property $cell is_sequential]} {
    set kind flop_[register_group $local $groups]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "$name: [llength $clock_pin] clock pins"
    }
    lappend flops [list $cell $clock_pin $name [list $level $kind]]
    lappend flop_clocks $clock_pin
  } elseif {[regexp {^(eco_)?hold\d+$} $local]} {
    set kind hold
  } elseif {[regexp {^(input\d+|output\d+|eco_port\d+)$} $local]} {
    set kind port
  } elseif {[regexp {^scan_enable(_\d+)*$} $local]} {
    set kind scan_enable
  } elseif {[regexp {^(rebuffer|load_slew|max_length|split)\d+$} $local]} {
    set kind repeater
  } elseif {[regexp {^TIE} [get_property $cell ref_name]]} {
    set kind tie
  } else {
    set kind logic
  }
  lappend members [list $cell [list $level $kind]]
}

set counts [dict create]
foreach member $members {
  dict incr counts [lindex $member 1]
}
dict for {entry count} $counts {
  puts $out "cells [join $entry { }] $count"
}
puts $out "clock network nets [dict size $seen] gates [dict size $gate_outputs] sinks [dict size $sink_gate]"

proc write_values { out label values } {
  puts $out "$label [join [lmap value $values { format %.6e $value }] { }]"
}

# The annotated rate of a pin in transitions per second, and its high share
proc pin_activity { pin } {
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "saif"} {
    error "[get_full_name $pin]: activity from $origin, not from the dump"
  }
  return [list $density $duty]
}

# Gate kinds, from the clock-gate wrappers' names
proc gate_kind { name } {
  foreach {kind pattern} {
    tile  {^u_tile_gate_\d+\.}
    row   {\.u_row_gate\.}
    lead  {\.u_lead_gate\.}
    state {\.u_state_gate\.}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

foreach {workload saif} $::env(ACTIVITY) {
  read_saif -scope $::env(SCOPE) $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $out "annotation $workload [join [split [string trim $annotation] \n] { ; }]"
  write_values $out "design $workload" [lrange [sta::design_power $corner] 0 3]

  # The free clock's rate is the full rate, against which gated clocks are counted.
  set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
  set full_rate [lindex [pin_activity $root_pin] 0]
  puts $out "clock $workload [format %.6e $full_rate]"

  set sums [dict create]
  foreach member $members {
    lassign $member cell entry
    set values [sta::instance_power $cell $corner]
    if {[dict exists $sums $entry]} {
      set values [lmap sum [dict get $sums $entry] value $values { expr { $sum + $value } }]
    }
    dict set sums $entry $values
  }
  dict for {entry values} $sums {
    write_values $out "power $workload [join $entry { }]" $values
  }

  # Clock-tree buffers by the nearest gate above them: none (the free clock), a tile gate
  # at the top (the part of a tile's tree that runs in every cycle of an awake tile), or a
  # register-group gate.
  set parts [dict create]
  dict for {cell_name gate} $tree_gate {
    set level [expr { [regexp {^u_tile_\d+/} $cell_name] ? "tiles" : "top" }]
    if {$gate eq "free"} {
      set part free
    } elseif {[gate_kind $gate] eq "tile"} {
      set part trunk
    } else {
      set part gated
    }
    set values [sta::instance_power [get_cells $cell_name] $corner]
    set key [list $level $part]
    if {[dict exists $parts $key]} {
      set values [lmap sum [dict get $parts $key] value $values { expr { $sum + $value } }]
    }
    dict set parts $key $values
  }
  dict for {key values} $parts {
    write_values $out "treepart $workload [join $key { }]" $values
  }

  foreach sram $srams {
    lassign [pin_activity [get_pins [get_full_name $sram]/ce_in]] ce_rate ce_duty
    lassign [pin_activity [get_pins [get_full_name $sram]/clk]] clock_rate
    write_values $out "sram $workload [get_full_name $sram]" \
      [concat $ce_duty [expr { 2 * $ce_rate / $full_rate }] [expr { $clock_rate / $full_rate }] \
        [sta::instance_power $sram $corner]]
  }

  # Clock running share of each gate output and of each flop
  set gate_share [dict create free 1.0]
  dict for {gate gclk} $gate_outputs {
    set share [expr { [lindex [pin_activity $gclk] 0] / $full_rate }]
    dict set gate_share $gate $share
    puts $out "gate $workload [gate_kind $gate] $gate [format %.6f $share]"
  }
  set running [dict create]
  foreach flop $flops {
    lassign $flop cell clock_pin name entry
    if {![dict exists $sink_gate $name]} {
      error "$name: clock pin not reached from the clock port"
    }
    set by_gate [dict get $gate_share [dict get $sink_gate $name]]
    set by_pin [expr { [lindex [pin_activity $clock_pin] 0] / $full_rate }]
    set tile [lindex [split $name /] 0]
    if {[lindex $entry 0] eq "top"} {
      set tile top
    }
    dict lappend running [list $tile {*}$entry] [list $by_gate $by_pin]
  }
  dict for {key shares} $running {
    set gate_sum 0.0
    set pin_sum 0.0
    foreach share $shares {
      set gate_sum [expr { $gate_sum + [lindex $share 0] }]
      set pin_sum [expr { $pin_sum + [lindex $share 1] }]
    }
    set count [llength $shares]
    puts $out [format "running %s %s %d %.6f %.6f" $workload [join $key { }] $count \
      [expr { $gate_sum / $count }] [expr { $pin_sum / $count }]]
  }

  # Clock-pin power of the flops. Their clock pins are stopped and the flops computed again,
  # and the drop in internal power is what the clock pins take. The next dump's read
  # restores the pins' activity.
  set before [lmap flop $flops { lindex [sta::instance_power [lindex $flop 0] $corner] 0 }]
  set_power_activity -pins $flop_clocks -activity 0 -duty 0
  set clock_power [dict create]
  foreach flop $flops internal $before {
    lassign $flop cell clock_pin name entry
    set drop [expr { $internal - [lindex [sta::instance_power $cell $corner] 0] }]
    if {[dict exists $clock_power $entry]} {
      set drop [expr { $drop + [dict get $clock_power $entry] }]
    }
    dict set clock_power $entry $drop
  }
  dict for {entry drop} $clock_power {
    puts $out [format "clockpin %s %s %.6e" $workload [join $entry { }] $drop]
  }
}
close $out
puts "breakdown in $::env(RESULTS)"
