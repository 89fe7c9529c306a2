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
# into the tiles. Every sink on it keeps the nearest gate above it, every buffer and gate
# the chain of gates above it (outermost first), and every cell on the free clock the
# buffer that drives it, so that the top's free tree can be cut into segments.
set clock_cells [dict create]
set tree_chain [dict create]
set gate_chain [dict create]
set sink_gate [dict create]
set gate_outputs [dict create]
set free_parent [dict create]
set free_order [list]
set queue [list [list [get_nets clk] free {} port]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net gate chain driver
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property $cell is_hierarchical]} {
      lappend queue [list [get_nets [get_full_name $pin]] $gate $chain $driver]
    } elseif {[get_property $cell is_clock_gate]} {
      if {![get_property $pin is_clock]} continue
      dict set clock_cells $cell_name gate
      dict set gate_chain $cell_name $chain
      if {$gate eq "free"} {
        dict set free_parent $cell_name [list $driver gate]
      }
      set gclk [get_pins -of_objects $cell -filter "direction == output"]
      dict set gate_outputs $cell_name $gclk
      lappend queue [list [get_nets -of_objects $gclk] $cell_name [concat $chain [list $cell_name]] {}]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set clock_cells $cell_name tree
      dict set tree_chain $cell_name $chain
      if {$gate eq "free"} {
        dict set free_parent $cell_name [list $driver buffer]
        lappend free_order $cell_name
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [list [get_nets -of_objects $output] $gate $chain $cell_name]
      }
    } else {
      dict set sink_gate $cell_name $gate
      if {$gate eq "free"} {
        dict set free_parent $cell_name [list $driver sink]
      }
    }
  }
}
puts "clock network: [dict size $seen] nets, [dict size $clock_cells] buffers and gates,\
  [dict size $sink_gate] sinks"

# Segments of the top's free tree, by what lies below each buffer: the root reaches
# every tile gate and every one of the top's own gates and flops, the strip trunk below
# it reaches tile gates and top cells both, and the branches reach only tile gates or
# only the top's own gates and flops.
set below [dict create]
foreach cell_name [dict keys $free_parent] {
  dict set below $cell_name {}
}
dict for {cell_name entry} $free_parent {
  lassign $entry driver type
  if {$type eq "buffer"} continue
  set mark [expr { [regexp {^u_tile_gate_\d+\.} $cell_name] ? "tile" : "own" }]
  while {$driver ne "port"} {
    dict set below $driver [lsort -unique [concat [dict get $below $driver] $mark]]
    set driver [lindex [dict get $free_parent $driver] 0]
  }
}
set tile_gate_count [llength [lsearch -all -regexp [dict keys $free_parent] {^u_tile_gate_\d+\.}]]
set own_count [expr { [dict size $free_parent] - [llength $free_order] - $tile_gate_count }]
# number of free-clock leaves below each buffer, to find the root
set leaves [dict create]
dict for {cell_name entry} $free_parent {
  lassign $entry driver type
  if {$type eq "buffer"} continue
  while {$driver ne "port"} {
    dict incr leaves $driver
    set driver [lindex [dict get $free_parent $driver] 0]
  }
}
set free_segment [dict create]
foreach cell_name $free_order {
  set count [expr { [dict exists $leaves $cell_name] ? [dict get $leaves $cell_name] : 0 }]
  set marks [dict get $below $cell_name]
  if {$count == $tile_gate_count + $own_count} {
    set segment root
  } elseif {[llength $marks] == 2} {
    set segment trunk
  } elseif {$marks eq "tile"} {
    set segment tilegates
  } else {
    set segment own
  }
  dict set free_segment $cell_name $segment
}
puts "free tree: [llength $free_order] buffers, $tile_gate_count tile gates, $own_count own gates and flops"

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
  # threshold voltage from the cell name's suffix
  if {![regexp {_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    set vt none
  }
  lappend members [list $cell [list $level $kind] $vt]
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
    tile       {^u_tile_gate_\d+\.}
    row        {\.u_row_gate\.}
    lead       {\.u_lead_gate\.}
    state      {\.u_state_gate\.}
    match      {^u_tile_\d+/.*\.u_row\.u_match_gate\.}
    stage      {^u_tile_\d+/.*u_(request|accept)\.u_stage_gate\.}
    front      {^u_tile_\d+/.*u_\w+_front_gate\.}
    status     {^u_tile_\d+/u_status_gate\.}
    req_valid  {^u_tile_\d+/u_request\.u_valid_gate\.}
    req_key    {^u_tile_\d+/u_request\.g_output\[\d+\]\.u_key_gate\.}
    acc_valid  {^u_tile_\d+/.*\.u_accept\.u_valid_gate\.}
    acc_key    {^u_tile_\d+/.*\.u_accept\.g_group\[\d+\]\.u_key_gate\.}
    pointer    {^u_tile_\d+/u_pointer_gate\.}
    acc_result {^u_tile_\d+/u_acc_gate\.}
    config     {^u_tile_\d+/u_config\.u_config_gate\.}
    port       {^u_tile_\d+/g_port\[\d+\]\.u_port\.u_port_gate\.}
    sram       {^u_sram_\d+_\d+\.u_ram_gate\.}
    top_match  {^u_match\.}
    bus        {^u_bus_slave\.}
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
  set leaks [dict create]
  foreach member $members {
    lassign $member cell entry vt
    set values [sta::instance_power $cell $corner]
    dict set leaks [concat $entry $vt] [expr { [lindex $values 2] + \
      ([dict exists $leaks [concat $entry $vt]] ? [dict get $leaks [concat $entry $vt]] : 0.0) }]
    if {[dict exists $sums $entry]} {
      set values [lmap sum [dict get $sums $entry] value $values { expr { $sum + $value } }]
    }
    dict set sums $entry $values
  }
  dict for {entry values} $sums {
    write_values $out "power $workload [join $entry { }]" $values
  }
  dict for {entry value} $leaks {
    write_values $out "leak $workload [join $entry { }]" [list $value]
  }

  # Clock-tree buffers by the gates above them: none (the free clock, cut into segments
  # below), a tile gate alone (the tile's trunk: in the top from the gate to the tile's
  # clock pin, in the tile its root delay chain and the rest up to the tile's own gates),
  # and one or two gates below a tile gate or a top gate.
  set parts [dict create]
  set behind_power [dict create]
  set behind_count [dict create]
  dict for {cell_name chain} $tree_chain {
    set level [expr { [regexp {^u_tile_\d+/(.*)$} $cell_name -> local] ? "tiles" : "top" }]
    set depth [llength $chain]
    if {$depth == 0} {
      set part free_[dict get $free_segment $cell_name]
    } elseif {[gate_kind [lindex $chain 0]] eq "tile"} {
      if {$depth == 1} {
        if {$level eq "top"} {
          set part trunk_top
        } elseif {[regexp {^clk_root_delay\d+$} $local]} {
          set part trunk_root
        } else {
          set part trunk_tile
        }
      } else {
        set part gated[expr { $depth - 1 }]
      }
    } else {
      set part topgated$depth
    }
    set values [sta::instance_power [get_cells $cell_name] $corner]
    set inner [expr { $depth == 0 ? "free" : [lindex $chain end] }]
    dict incr behind_count [list $inner buffers]
    dict set behind_power [list $inner tree] [expr { [lindex $values 3] + \
      ([dict exists $behind_power [list $inner tree]] ? [dict get $behind_power [list $inner tree]] : 0.0) }]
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
    set inner [dict get $sink_gate $name]
    dict incr behind_count [list $inner flops]
    dict set behind_power [list $inner pins] [expr { $drop + \
      ([dict exists $behind_power [list $inner pins]] ? [dict get $behind_power [list $inner pins]] : 0.0) }]
    if {[dict exists $clock_power $entry]} {
      set drop [expr { $drop + [dict get $clock_power $entry] }]
    }
    dict set clock_power $entry $drop
  }
  dict for {entry drop} $clock_power {
    puts $out [format "clockpin %s %s %.6e" $workload [join $entry { }] $drop]
  }

  # Clock gates' own power, and the part of it spent in cycles when the gate stays shut:
  # with its enable and its output held low the gate's internal power is that of its
  # clock pin in a closed cycle, over every cycle in which its input clock runs. Times the
  # share of those cycles in which the output stays still, it is the closed-cycle power.
  set gate_values [dict create]
  dict for {gate gclk} $gate_outputs {
    set cell [get_cells $gate]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "$gate: [llength $clock_pin] clock pins"
    }
    set rate_in [expr { [lindex [pin_activity $clock_pin] 0] / $full_rate }]
    set rate_out [expr { [lindex [pin_activity $gclk] 0] / $full_rate }]
    set values [sta::instance_power $cell $corner]
    dict set gate_values $gate [list $values $rate_in $rate_out]
    set chain [dict get $gate_chain $gate]
    set inner [expr { [llength $chain] == 0 ? "free" : [lindex $chain end] }]
    dict incr behind_count [list $inner gates]
    dict set behind_power [list $inner gates] [expr { [lindex $values 3] + \
      ([dict exists $behind_power [list $inner gates]] ? [dict get $behind_power [list $inner gates]] : 0.0) }]
  }
  # What each gate's output clock drives: the buffers, flops and gates whose nearest
  # gate above is this one, their counts, and the power of each (buffers and gates their
  # whole power, flops their clock pins), with the share of cycles the gate's clock runs.
  foreach gate [concat free [dict keys $gate_outputs]] {
    set line [list behind $workload [expr { $gate eq "free" ? "free" : [gate_kind $gate] }] $gate]
    foreach part {buffers flops gates} {
      lappend line [expr { [dict exists $behind_count [list $gate $part]] ? [dict get $behind_count [list $gate $part]] : 0 }]
    }
    foreach part {tree pins gates} {
      lappend line [format %.6e [expr { [dict exists $behind_power [list $gate $part]] ? [dict get $behind_power [list $gate $part]] : 0.0 }]]
    }
    lappend line [format %.6f [dict get $gate_share $gate]]
    puts $out [join $line { }]
  }
  set held [list]
  dict for {gate gclk} $gate_outputs {
    lappend held $gclk
    foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend held $pin
      }
    }
  }
  set_power_activity -pins $held -activity 0 -duty 0
  dict for {gate entry} $gate_values {
    lassign $entry values rate_in rate_out
    set shut [lindex [sta::instance_power [get_cells $gate] $corner] 0]
    set closed [expr { $rate_in > 0 ? $shut * max(0.0, 1.0 - $rate_out / $rate_in) : 0.0 }]
    puts $out [format "icg %s %s %s %.6e %.6e %.6e %.6f %.6f %.6e %.6e" $workload \
      [gate_kind $gate] $gate {*}[lrange $values 0 2] $rate_in $rate_out $shut $closed]
  }
}
close $out
puts "breakdown in $::env(RESULTS)"
