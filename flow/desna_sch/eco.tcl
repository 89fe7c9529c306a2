# ECO of the routed top: the last misses mended on extracted wires, then routed again
#
# Reads the routed database with its fillers (ODB_IN) and writes the mended one
# (ODB_OUT). Both corners are loaded, each with its own copy of the extracted wires, so
# that setup counts at the slow corner and hold at the fast one. Rounds, each closed by
# legal placement, new wires for every net whose pins changed or moved, a detailed route,
# new wires once more for every net laid far longer than its pins ask, and a new
# extraction:
#   1. structure: a buffer at each data input that meets logic without one, and
#      repeaters on the nets over the slew or capacitance limit, which design repair
#      buffers with every other net held as it is;
#   2. sizing: cells resized for setup (no new buffers, no logic rebuilt), then hold
#      buffers at the fast corner where an end misses the hold margin, more of them
#      at ends that data inputs reach, and repeaters again where a pin is over a limit;
#   3. closing: hold buffers and repeaters again where the last route left an end under
#      the hold margin or a pin over a limit, on clock nets over the clock slew a buffer
#      of their own for far groups of registers, else a stronger driver, and port
#      registers moved to a leaf nearer the ports' mean clock.
# Fillers come out first and go back in at the end. Behind the fillers' route, the LVT
# twins of cells on the late paths and the RVT twins of cells on the early ones, which
# share footprint and pins and change no wire. The figures of each step go to REPORT.

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
source $::env(SET_RC_TCL)
source $::env(ROUTE_LAYERS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(REPORT) w]
set spef [file join [file dirname $::env(REPORT)] eco.spef]

proc note { text } {
  puts $::report $text
  flush $::report
  puts "ECO: $text"
}

proc extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# pins over the slew or capacitance limit at the slow corner, from the report's tables
proc slew_violators { } {
  set file [file join [file dirname $::env(REPORT)] eco_slew.rpt]
  report_check_types -max_slew -max_capacitance -violators -corner slow > $file
  set pins [list]
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  close $in
  return $pins
}

proc figures { stage } {
  set setup [ps [sta::worst_slack_cmd max]]
  set setup_tns [ps [sta::total_negative_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  set hold_tns [ps [sta::total_negative_slack_cmd min]]
  set cells 0
  foreach inst [$::block getInsts] {
    if { ![string match {FILLER*} [[$inst getMaster] getName]] } {
      incr cells
    }
  }
  note [format "%-14s setup %8.1f ps (tns %10.1f)  hold %7.1f ps (tns %8.1f)  pins over limits %3d  cells %d" \
    $stage $setup $setup_tns $hold $hold_tns [llength [slew_violators]] $cells]
}

proc is_buffer { inst } {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# place, cell and orientation of every instance, to find what an edit changed
proc snapshot { } {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}

# Signal nets of the instances that are new, moved or resized since the snapshot lose
# their wires, and the router lays them again.
proc reroute { places stage } {
  set nets [dict create]
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if { [dict exists $places $name] && [dict get $places $name] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} } {
        dict set nets [$net getName] $net
      }
    }
  }
  set wired 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr wired
    }
  }
  note "$stage: $changed cells new, moved or resized; wires of $wired of [dict size $nets] nets laid again"
  global_route -end_incremental
  route_clean $stage
  detour_pass $stage
  extract
}

# The detailed route also lays again wires of nets next to the ones it was given, and in
# the channels between the tiles such a wire can come back far longer than its pins ask
# (a net of three pins 16 um apart, down the centre channel and back, 250 um). Every net
# so long loses its wire once more, and the router lays them again alone.
proc detour_pass { stage } {
  set signal_nets [list]
  foreach net [$::block getNets] {
    if { [$net getSigType] eq "SIGNAL" } {
      lappend signal_nets $net
    }
  }
  set long [detoured $signal_nets]
  if { [llength $long] > 0 } {
    global_route -start_incremental
    foreach net $long {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_clean "$stage, long nets"
    note "$stage: [llength $long] nets longer than three times their pins' box and 40 um laid again;\
      [llength [detoured $long]] of them still are"
  }
}

# Nets whose wire is longer than three times the half perimeter of their pins' box plus 40 um
proc detoured { nets } {
  set long [list]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set half_perimeter [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu }]
    if { [$wire getLength] / double($::dbu) > 3.0 * $half_perimeter + 40.0 } {
      lappend long $net
    }
  }
  return $long
}

# Detailed route; its markers are counted from its report, and antenna violations are
# checked. The kit has no diode cell, so a violation ends the stage. A call that leaves
# markers is followed by up to two more, each after the wires of the nets that the markers
# name are taken away: the second pass of run top-68's ECO left 12 markers in one spot
# of the north band, and calls on the same wires only brought them to 8.
proc route_clean { stage } {
  set drc [file join [file dirname $::env(REPORT)] eco_drc.rpt]
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $drc {*}$::env(DETAILED_ROUTE_ARGS)
    set markers 0
    set names [dict create]
    if { [file exists $drc] } {
      set in [open $drc]
      while { [gets $in line] >= 0 } {
        if { [string match {violation type:*} $line] } {
          incr markers
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          dict set names $name 1
        }
      }
      close $in
    }
    if { $markers == 0 || $call == 3 } {
      break
    }
    set cleared 0
    foreach name [dict keys $names] {
      set net [$::block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    note "$stage: router markers $markers after call $call, wires of $cleared nets taken away"
  }
  set antennas [check_antennas]
  note "$stage: router markers $markers, antenna violations $antennas"
  if { $antennas > 0 } {
    error "ECO: $antennas antenna violations after the $stage route"
  }
}

# Legal placement that moves only the new and resized cells and those that must give way
proc legalize { } {
  detailed_placement
  check_placement
}

# Repeaters for slew. Design repair sees only the nets with a pin over the limit and the
# cells on them; all other nets and cells are held, since on this die it would otherwise
# buffer every long net and every net over a tile, within their limits or not. It runs
# on estimated wires; the round's route and extraction follow. slew_seen counts how
# often each net was found over the limit.
set slew_seen [dict create]

# The next larger cell of the same kind and threshold voltage, outside the dont-use list
proc stronger_master { inst } {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [$inst isDoNotTouch] } {
    return ""
  }
  if { ![regexp {^(.+?x)(p?[0-9]+(p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base size fraction suffix] } {
    return ""
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set best ""
  set best_area 0.0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^[string map {. \\.} $base](p?\[0-9\]+(p\[0-9\]+)?f?)$suffix\$" $name] } {
        continue
      }
      set skip 0
      foreach pattern [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : "" }] {
        if { [string match $pattern $name] && ![string match $pattern [$master getName]] } {
          set skip 1
        }
      }
      set candidate_area [expr { double([$candidate getWidth]) * [$candidate getHeight] }]
      if { !$skip && $candidate_area > $area * 1.2 && ($best eq "" || $candidate_area < $best_area) } {
        set best $candidate
        set best_area $candidate_area
      }
    }
  }
  return $best
}

proc repair_slew { stage } {
  set slew_nets [dict create]
  set slew_cells [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    dict set slew_nets [get_full_name $net] 1
    foreach net_pin [get_pins -quiet -of_objects $net] {
      dict set slew_cells [get_full_name [get_cells -of_objects $net_pin]] 1
    }
  }
  note "$stage: nets over the slew limit: [dict size $slew_nets] ([join [lsort [dict keys $slew_nets]] {, }])"
  if { [dict size $slew_nets] > 0 } {
    set held_nets [list]
    foreach net [get_nets *] {
      if { ![dict exists $slew_nets [get_full_name $net]] } {
        lappend held_nets $net
      }
    }
    set held_cells [list]
    foreach cell [get_cells *] {
      if { ![dict exists $slew_cells [get_full_name $cell]] } {
        lappend held_cells $cell
      }
    }
    # The scan-enable tree is kept as built by the flow; on the nets over the limit that
    # mark is lifted for this repair and set again after it.
    set kept [list]
    foreach name [dict keys $slew_nets] {
      set net [$::block findNet $name]
      if { [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend kept $net
      }
    }
    foreach name [dict keys $slew_cells] {
      set inst [$::block findInst $name]
      if { $inst ne "NULL" && [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend kept $inst
      }
    }
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    estimate_parasitics -placement
    set before [llength [$::block getInsts]]
    # Design repair reads the nets on placement estimates, which can lie under the limit
    # where the routed net goes round: on run top-55 one scan-enable net read 369.7 ps
    # on its wires against 320, and repair at a margin of 20% added nothing in three
    # passes. A net that is over the limit again gets 20 points more margin each time.
    set margin 20
    foreach name [dict keys $slew_nets] {
      if { [dict exists $::slew_seen $name] } {
        set margin [expr { max($margin, min(80, 20 + 20 * [dict get $::slew_seen $name])) }]
      }
      dict incr ::slew_seen $name
    }
    repair_design -slew_margin $margin

    # Where design repair adds nothing, the driver of a net over the limit takes the next
    # larger size: in release 1.4's first run 11 pins stayed over the limit after three
    # rounds that added no cell (a flop's scan output and repeaters at 0.49 to 0.57 ns).
    set upsized 0
    set added [expr { [llength [$::block getInsts]] - $before }]
    foreach name [expr { $added == 0 ? [dict keys $slew_nets] : {} }] {
      foreach iterm [[$::block findNet $name] getITerms] {
        if { [$iterm isOutputSignal] } {
          set master [stronger_master [$iterm getInst]]
          if { $master ne "" } {
            [$iterm getInst] swapMaster $master
            incr upsized
          }
        }
      }
    }
    unset_dont_touch $held_nets
    unset_dont_touch $held_cells
    foreach object $kept {
      $object setDoNotTouch 1
    }
    note "$stage: slew repair at a margin of $margin%: $added cells added, $upsized drivers upsized, [llength $kept] marks of the kept tree lifted and set again"
  }
}

# Hold of the paths from data inputs. Their input delay counts from a register's clock
# pin, which shares no clock path with the capturing register, and sign-off read them
# 7 ps worse than the flow did (hwdata[2] to the slave's request data after the first
# ECO of run top-29). Each end that data inputs reach and that has less hold slack than
# ECO_PORT_HOLD_MARGIN gets a buffer for each 10 ps that it lacks, on the end's worst
# hold path at the input pin nearest the end that has setup slack to give (delay_pin). At a register
# whose data input also takes a late path (the bus slave's read data, which takes the
# returned read data too), that pin lies on the bus inputs' branch ahead of the
# multiplexer; the register's own input had 41 ps of setup slack on run release-1.1, so
# the end was left out and flat timing missed hold there by 3.0 ps.
proc input_ends { nets } {
  set ends [dict create]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [$master isBlock] || [$master isSequential] } {
          dict set ends [$iterm getName] 1
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set pins [list]
  foreach name [dict keys $ends] {
    lappend pins {*}[get_pins -quiet $name]
  }
  return $pins
}

proc data_input_nets { } {
  set inputs [list]
  foreach port [all_inputs -no_clocks] {
    set net [$::block findNet [get_full_name $port]]
    if { $net ne "NULL" && ![$net isDoNotTouch] } {
      lappend inputs $net
    }
  }
  return $inputs
}

# ends that data inputs reach with less hold slack than the margin
proc port_hold_short { } {
  set short 0
  foreach pin [input_ends [data_input_nets]] {
    set hold [get_property $pin slack_min]
    if { [string is double -strict $hold] && $hold < $::env(ECO_PORT_HOLD_MARGIN) } {
      incr short
    }
  }
  return $short
}

proc port_hold { stage } {
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  set inputs [data_input_nets]
  set added 0
  set ends 0
  set skipped 0
  foreach pin [input_ends $inputs] {
    # pin properties are in the time unit of the libraries (ps)
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold >= $margin } {
      continue
    }
    incr ends
    # An end that several branches reach (a multiplexer's inputs) takes buffers on one
    # branch after another, its hold read again after each, up to six branches a pass.
    for {set branch 0} {$branch < 6 && $hold < $margin} {incr branch} {
      set count [expr { int(ceil(($margin - $hold) / 10.0)) }]
      set at [delay_pin $pin]
      if { $at eq "" } {
        incr skipped
        note [format "%s: %s hold %.1f ps: no pin on its path with setup slack to give" $stage \
          [get_full_name $pin] $hold]
        break
      }
      set at_name [get_full_name $at]
      set setup [get_property $at slack_max]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [list $at] -buffer_cell $::env(ECO_HOLD_CELL) \
          -buffer_name eco_hold -net_name eco_hold
        incr added
      }
      note [format "%s: %s hold %.1f ps: %d buffers at %s (setup %.1f ps)" $stage [get_full_name $pin] \
        $hold $count $at_name $setup]
      set hold [get_property $pin slack_min]
    }
  }
  note "$stage: $added hold buffers at $ends ends that data inputs reach; $skipped ends without a pin to take them"
}

# The input pin nearest the end, on the end's worst hold path, whose setup slack leaves
# room for the buffers: the end itself where it has the slack, else a pin further back
# towards the input. The path's start (the port) and cells held as built are passed over.
proc delay_pin { end } {
  set room [expr { $::env(ECO_SETUP_MARGIN) + 50 }]
  set path_ends [find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return ""
  }
  set points [get_property [lindex $path_ends 0] points]
  set pins [list]
  foreach point [lrange $points 1 end] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]
         || ([$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]) } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { [string is double -strict $setup] && $setup >= $room } {
      return $pin
    }
  }
  return ""
}

# Fillers without decaps. The decap cells carry M1 shapes, and the route that mends
# their spacing lays again the wires of the nets around them, some of which come back
# far longer in the channels between the tiles, with no repair behind that route.
set fill_cells [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
if { [llength $fill_cells] == 0 } {
  error "ECO: no filler cell in FILL_CELLS"
}

# The port budgets of the constraints follow the mean clock arrival, so the wires come
# first.
remove_fillers
extract
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Output budgets. Flat timing counts them from the whole design's mean clock arrival,
# which the tiles' registers set, and at SS it read an output up to 61 ps worse than the
# top alone (bist_fail: +47.4 ps alone, -13.4 ps flat, run top-78). The ECO times
# every output's -max budget of the constraints ECO_OUTPUT_MARGIN ps tighter; sign-off and
# the flat check keep the specification's budgets.
set tightened 0
set sdc_file [open $::env(SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if { [regexp {^\s*set_output_delay \{\*\}\$outside -max ([0-9.]+) \$([A-Za-z_]+)\s*$} $line -> budget ports] } {
    set_output_delay {*}$::outside -max [expr { $budget + $::env(ECO_OUTPUT_MARGIN) }] [set ::$ports]
    incr tightened [llength [set ::$ports]]
  } elseif { [regexp {set_output_delay} $line] && [regexp -- {-max} $line] } {
    error "ECO: output budget not understood: $line"
  }
}
close $sdc_file
if { $tightened != [llength [all_outputs]] } {
  error "ECO: $tightened of [llength [all_outputs]] outputs tightened"
}
note "output budgets $::env(ECO_OUTPUT_MARGIN) ps tighter on $tightened outputs"

# Bus input budgets. On runs top-67a and top-67d the flow read write data into the bus
# slave's state register at +1.9 and +5.0 ps where sign-off read -0.6 and -2.6 ps, so the
# ECO times the AHB-Lite inputs' -max budget ECO_INPUT_MARGIN ps tighter and sizes those
# paths too; sign-off keeps the specification's budgets.
set_input_delay {*}$::outside -max [expr { 610 + $::env(ECO_INPUT_MARGIN) }] $::bus_inputs
note "bus input budgets $::env(ECO_INPUT_MARGIN) ps tighter on [llength $::bus_inputs] inputs"

# Slew limit. Sign-off's extraction read a scan-enable net at 348 ps where the ECO's
# read it under the 320 ps limit (run release-1.4), so the ECO holds every pin to 288.
set_max_transition 288 [current_design]
note "slew limit held at 288 ps"
figures before

# Round 1: structure
global_route -start_incremental
set places [snapshot]

# Port buffers. Each data input that meets logic gets a buffer at its pin; an output that
# a cell other than a buffer drives is counted, and fails the stage.
set port_cell BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
set added 0
set unbuffered_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set iterms [$net getITerms]
  if { $name eq "clk" || [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]] } {
    continue
  }
  if { [$bterm getIoType] ne "INPUT" } {
    incr unbuffered_outputs
    note "output $name has no buffer of its own"
    continue
  }
  # the new cell stands inside the core, next to the pin
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set x [expr { min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0) }]
  set y [expr { min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0) }]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_cell -location [list $x $y] \
    -buffer_name eco_port -net_name eco_port
  incr added
  note "port buffer on $name ([llength $iterms] loads)"
}
note "port buffers added: $added"
if { $unbuffered_outputs > 0 } {
  error "ECO: $unbuffered_outputs outputs without a buffer of their own"
}

repair_slew structure
legalize
reroute $places structure
figures structure

# Round 2: sizing for setup at the slow corner, then hold buffers at the fast one, each
# pass routed and extracted before the next; the second pass sizes against the wires of
# the first.
for {set pass 1} {$pass <= $::env(ECO_SIZING_PASSES)} {incr pass} {
  global_route -start_incremental
  set places [snapshot]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
  figures "sizing $pass"
  # Hold repair pads ends that meet the margin unless told otherwise, so it runs only
  # where one does not, and with the flow's options. The cap is 4% of the cells: with
  # 14-bit keys the first pass needed 1,473 buffers, 2% of the top's cells, and the
  # repair stopped at the cap of 2% (run top-73).
  if { [ps [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 4 {*}$::env(HOLD_REPAIR_ARGS)
    figures "hold $pass"
  }
  port_hold "sizing $pass"
  repair_slew "sizing $pass"
  legalize
  reroute $places "sizing $pass"
  figures "routed $pass"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner slow > [file join [file dirname $::env(REPORT)] eco_setup_$pass.rpt]
}

# Clock pins over ECO_CLOCK_SLEW ps at the slow corner, by the nets that reach them.
# Sign-off holds clock pins to 60 ps at the typical corner, and reads 0.87 to 1.0 times
# the slew that this extraction gives at the slow corner (runs top-76 and top-78).
proc clock_slew_nets { } {
  set nets [dict create]
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet u_tile_*/clk] [get_pins -quiet u_sram_*/clk]] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew eq "INF" || $slew <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

# A leaf whose registers lie in two groups far apart: on run top-78 the bus slave's
# returned read data bits 5 and 6 sat 105 um from their leaf's BUFx24 (73.1 ps at SS,
# 71.4 ps at TT in sign-off), and six slot step copies 77 um from a BUFx12f (61.1 ps at
# SS, 61.5 ps at TT), where a larger driver no longer helps against the wire. The
# registers of such a net farther than ECO_CLOCK_FAR um from its driver are grouped (a
# register joins a group when it lies within 25 um of one of its members), and each group
# that holds a pin over the bound gets a buffer of ECO_CLOCK_SPLIT_CELL at its centre,
# fed from the leaf, that drives the group alone. Its clock then comes one buffer later,
# so a group is split only where each register's outputs have ECO_CLOCK_SPLIT_SLACK ps of
# setup slack at the slow corner, and only ahead of the last closing round, whose hold
# repair takes in the inputs that the later clock leaves short (scan inputs of the slot
# step copies held 21 to 30 ps at the fast corner on run top-80).
set clock_splits 0

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc far_groups { net driver } {
  lassign [centre $driver] dx dy
  set far [list]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
      lassign [centre [$iterm getInst]] x y
      if { abs($x - $dx) + abs($y - $dy) > $::env(ECO_CLOCK_FAR) } {
        lappend far [list $iterm $x $y]
      }
    }
  }
  set groups [list]
  while { [llength $far] > 0 } {
    set group [list [lindex $far 0]]
    set far [lrange $far 1 end]
    for {set i 0} {$i < [llength $group]} {incr i} {
      lassign [lindex $group $i] member gx gy
      set rest [list]
      foreach entry $far {
        lassign $entry member x y
        if { abs($x - $gx) + abs($y - $gy) <= 25.0 } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
    }
    lappend groups $group
  }
  return $groups
}

# Whether a register's outputs keep ECO_CLOCK_SPLIT_SLACK ps of setup with a later clock
proc split_safe { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if { [string is double -strict $slack] && $slack < $::env(ECO_CLOCK_SPLIT_SLACK) } {
      return 0
    }
  }
  return 1
}

proc split_clock_net { stage net driver } {
  set split 0
  foreach group [far_groups $net [$driver getInst]] {
    set over 0
    set safe 1
    set sx 0.0
    set sy 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      if { [get_property [sta::db_to_sta_pin $iterm] slew_max] > $::env(ECO_CLOCK_SLEW) } {
        set over 1
      }
      if { ![split_safe [$iterm getInst]] } {
        set safe 0
      }
    }
    if { !$over } {
      continue
    }
    set sx [expr { $sx / [llength $group] }]
    set sy [expr { $sy / [llength $group] }]
    if { !$safe } {
      note [format "%s: %s: %d registers near (%.1f, %.1f) um lack %s ps of setup slack, not split" $stage \
        [$net getName] [llength $group] $sx $sy $::env(ECO_CLOCK_SPLIT_SLACK)]
      continue
    }
    set name "eco_clock_split_[incr ::clock_splits]"
    set master [[ord::get_db] findMaster $::env(ECO_CLOCK_SPLIT_CELL)]
    if { $master eq "NULL" } {
      error "ECO: no cell $::env(ECO_CLOCK_SPLIT_CELL)"
    }
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation [expr { round(($sx - [$master getWidth] / 2.0 / $::dbu) * $::dbu) }] \
      [expr { round(($sy - [$master getHeight] / 2.0 / $::dbu) * $::dbu) }]
    $buffer setPlacementStatus PLACED
    # the net takes a name of its own: a net and an instance of one name stop the
    # simulator's build of the netlist (run top-81)
    set output [odb::dbNet_create $::block "${name}_out"]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" } {
        $iterm connect $net
      } else {
        $iterm connect $output
      }
    }
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr split
    note [format "%s: %s: %d registers near (%.1f, %.1f) um split off behind %s" $stage [$net getName] \
      [llength $group] $sx $sy $name]
  }
  return $split
}

# Each such net's far groups are split off where may_split allows, and where none is, its
# driver takes the next larger size of its kind.
proc repair_clock_slew { stage may_split } {
  set nets [clock_slew_nets]
  set upsized 0
  set split 0
  foreach name $nets {
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        if { $may_split && [is_buffer [$iterm getInst]] } {
          set groups [split_clock_net $stage $net $iterm]
          if { $groups > 0 } {
            incr split $groups
            continue
          }
        }
        set master [stronger_master [$iterm getInst]]
        if { $master ne "" } {
          [$iterm getInst] swapMaster $master
          incr upsized
        }
      }
    }
  }
  note "$stage: clock nets over [set ::env(ECO_CLOCK_SLEW)] ps: [llength $nets] ([join [lsort $nets] {, }]),\
    $split groups split off, $upsized drivers upsized"
}

# Port registers whose clock arrives more than ECO_PORT_SKEW ps from their mean. The
# port budgets count from that mean, and sign-off holds every port register within 5% of
# the period of it (55.6 ps): on run top-76 the BIST engine's start_sample sat at the end
# of a leaf with three single-load buffers ahead of it, 71.2 ps after the mean at SS.
# Such a register takes its clock from the nearest leaf of the same clock, not behind
# another gate, whose driver's arrival lies nearest the mean.
proc output_starts { } {
  set starts [dict create]
  set nets [list]
  foreach port [all_outputs] {
    set net [$::block findNet [get_full_name $port]]
    if { $net ne "NULL" && ![string match {scan_*} [get_full_name $port]] } {
      lappend nets $net
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next [list]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        if { [[$inst getMaster] isSequential] } {
          dict set starts [$inst getName] $inst
          continue
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $starts]
}

# the net at the root of a clock net's buffers: the clock port's, or a gate's output
proc clock_root { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_buffer $driver] } {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc clock_arrival { iterm } {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  return [expr { [string is double -strict $arrival] ? $arrival : "" }]
}

proc is_flop { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master isSequential] && ![string match {ICG*} [$master getName]] }]
}

# Flops on port paths. Scan and test inputs are held in every functional mode.
proc port_clocks { } {
  set inputs [list]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [$::block findNet $name]
    if { $net ne "NULL" && ![string match {scan_*} $name] && $name ne "test_mode" } {
      lappend inputs $net
    }
  }
  set registers [dict create]
  foreach pin [input_ends $inputs] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [is_flop $inst] } {
      dict set registers [$inst getName] $inst
    }
  }
  foreach inst [output_starts] {
    if { [is_flop $inst] } {
      dict set registers [$inst getName] $inst
    }
  }
  set clocks [dict create]
  set sum 0.0
  dict for {name inst} $registers {
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set arrival [clock_arrival $clock]
    if { $arrival ne "" } {
      dict set clocks $name [list $clock $arrival]
      set sum [expr { $sum + $arrival }]
    }
  }
  if { [dict size $clocks] == 0 } {
    error "ECO: no port register with a clock arrival"
  }
  return [list $clocks [expr { $sum / [dict size $clocks] }]]
}

proc port_skew_outliers { } {
  lassign [port_clocks] clocks mean
  set outliers 0
  dict for {name entry} $clocks {
    if { abs([lindex $entry 1] - $mean) > $::env(ECO_PORT_SKEW) } {
      incr outliers
    }
  }
  return $outliers
}

proc port_skew { stage } {
  lassign [port_clocks] clocks mean
  set moved 0
  set outliers 0
  dict for {name entry} $clocks {
    lassign $entry clock arrival
    if { abs($arrival - $mean) <= $::env(ECO_PORT_SKEW) } {
      continue
    }
    incr outliers
    set old_net [$clock getNet]
    set root [clock_root $old_net]
    lassign [[$clock getInst] getLocation] x y
    set best ""
    set best_gap [expr { abs($arrival - $mean) }]
    foreach inst [$::block getInsts] {
      if { ![is_buffer $inst] } {
        continue
      }
      lassign [$inst getLocation] bx by
      if { abs($bx - $x) + abs($by - $y) > 40 * $::dbu } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
           || [$output getNet] eq $old_net || [clock_root [$output getNet]] ne $root } {
        continue
      }
      set driven [clock_arrival $output]
      if { $driven eq "" } {
        continue
      }
      set gap [expr { abs($driven + 5.0 - $mean) }]
      if { $gap < $best_gap } {
        set best [$output getNet]
        set best_gap $gap
      }
    }
    if { $best eq "" || $best_gap > $::env(ECO_PORT_SKEW) } {
      note [format "%s: %s clock at %.1f ps, mean %.1f ps: no leaf within reach" $stage $name $arrival $mean]
      continue
    }
    $clock disconnect
    $clock connect $best
    foreach net [list $old_net $best] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr moved
    note [format "%s: %s clock at %.1f ps, mean %.1f ps: moved to %s (%.1f ps from the mean)" $stage $name \
      $arrival $mean [$best getName] $best_gap]
  }
  note "$stage: [dict size $clocks] port registers, mean clock [format %.1f $mean] ps, $outliers beyond $::env(ECO_PORT_SKEW) ps, $moved moved"
  return $outliers
}

# Closing rounds: the route of the last pass can leave pins over the slew or capacitance
# limit, and lay wires shorter on ends whose hold it then takes under the margin. Each
# round buffers the ends under ECO_HOLD_MARGIN at the fast corner and the ends that data
# inputs reach under ECO_PORT_HOLD_MARGIN, repairs the nets over a limit alone, splits
# far registers off the clock nets with pins over ECO_CLOCK_SLEW or upsizes their
# drivers, moves port registers beyond ECO_PORT_SKEW to a nearer leaf, and routes again,
# up to ECO_CLOSING_ROUNDS times, until none of these is left and the worst hold is at
# least ECO_LAST_HOLD_MARGIN.
for {set round 1} {$round <= $::env(ECO_CLOSING_ROUNDS)} {incr round} {
  set hold [ps [sta::worst_slack_cmd min]]
  if { [llength [slew_violators]] == 0 && [llength [clock_slew_nets]] == 0 && [port_skew_outliers] == 0
       && [port_hold_short] == 0 && $hold >= $::env(ECO_LAST_HOLD_MARGIN) } {
    break
  }
  global_route -start_incremental
  set places [snapshot]
  if { $hold < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 4 {*}$::env(HOLD_REPAIR_ARGS)
    figures "closing $round, hold"
  }
  port_hold "closing $round"
  repair_slew "closing $round"
  repair_clock_slew "closing $round" [expr { $round < $::env(ECO_CLOSING_ROUNDS) }]
  port_skew "closing $round"
  legalize
  reroute $places "closing $round"
  figures "closing $round"
}

# Fillers back, and a last route for the spacing that they break
filler_placement $::fill_cells
check_placement
route_clean fillers
detour_pass fillers
global_connect
extract
figures final

# Round 4: the fillers' route moves the last ends by a few ps, and no sizing follows it.
# Ends still under the swap margin get the LVT twins of the RVT cells on their paths.
# The twins share footprint and pins, so no cell moves and no wire changes. A swap that
# takes the worst hold at the fast corner under both its margin and its value before the
# swap is taken back.
proc lvt_twin { master } {
  if { [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] == 0 || [string match {ICG*} $master] } {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if { [llength $cells] == 0 } {
    return ""
  }
  return [lindex $cells 0]
}

# The ends are found in the functional mode, as sign-off and flat timing time them: with
# the test inputs free, the BIST engine gate's enable read 13 ps better (run top-70g).
set_case_analysis 0 [get_ports {scan_en test_mode}]
set candidates [dict create]
foreach end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
               -slack_max $::env(ECO_SWAP_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if { $cell ne "" && ![dict exists $candidates [get_full_name $cell]] } {
      dict set candidates [get_full_name $cell] $cell
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

set hold_floor [expr { min([ps [sta::worst_slack_cmd min]], $::env(ECO_HOLD_MARGIN)) }]
set swapped 0
set refused 0
dict for {name cell} $candidates {
  set master [get_property $cell ref_name]
  set twin [lvt_twin $master]
  if { $twin eq "" } {
    continue
  }
  replace_cell $cell $twin
  if { [ps [sta::worst_slack_cmd min]] < $hold_floor } {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr refused
  } else {
    incr swapped
  }
}
note "swap: $swapped cells to their LVT twins, $refused taken back for hold"
figures swap
set_case_analysis 0 [get_ports {scan_en test_mode}]
figures "swap, functional"
unset_case_analysis [get_ports {scan_en test_mode}]

# Round 5: hold after the last routes. Those behind the last hold repair lay some wires
# shorter, the detoured ones most, and the ends that they feed lose hold that only a new
# buffer and another route could mend. Each end under ECO_HOLD_MARGIN at the fast corner,
# in any mode, gets the RVT twins of the LVT cells on its worst hold path, where the cell
# has at least ECO_SETUP_MARGIN of setup slack. A swap that leaves its end no better, or
# takes the worst setup under its floor, is taken back.
proc rvt_twin { master } {
  if { [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] == 0 || [string match {ICG*} $master] } {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if { [llength $cells] == 0 } {
    return ""
  }
  return [lindex $cells 0]
}

set setup_floor [expr { min([ps [sta::worst_slack_cmd max]], $::env(ECO_SWAP_MARGIN)) }]
set swapped 0
set refused 0
set ends 0
set unnamed 0
set failed 0
foreach end [find_timing_paths -path_delay min -sort_by_slack -slack_max $::env(ECO_HOLD_MARGIN) \
               -group_path_count 500 -endpoint_path_count 1] {
  # An end whose path the timer cannot walk is passed over and counted, with its message.
  if { [catch {
    incr ends
    set end_pin [get_property $end endpoint]
    foreach point [get_property $end points] {
      # A point whose pin the timer cannot name is passed over and counted.
      if { [catch { get_property [get_property $point pin] direction } direction] } {
        incr unnamed
        continue
      }
      set pin [get_property $point pin]
      if { $direction ne "output" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if { $lib_cell eq "" || [get_property $lib_cell is_sequential] } {
        continue
      }
      set master [get_property $cell ref_name]
      set twin [rvt_twin $master]
      set setup [get_property $pin slack_max]
      if { $twin eq "" || ![string is double -strict $setup] || $setup < $::env(ECO_SETUP_MARGIN) } {
        continue
      }
      set before [get_property $end_pin slack_min]
      replace_cell $cell $twin
      if { [get_property $end_pin slack_min] <= $before || [ps [sta::worst_slack_cmd max]] < $setup_floor } {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        incr refused
      } else {
        incr swapped
      }
    }
  } message] } {
    incr failed
    note "hold swap: an end passed over: $message"
  }
}
note "hold swap: $swapped cells to their RVT twins on the paths of $ends ends, $refused taken back,\
  $unnamed path points without a pin and $failed ends passed over"
figures "hold swap"
set_case_analysis 0 [get_ports {scan_en test_mode}]
figures "hold swap, functional"
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -corner slow
write_db $::env(ODB_OUT)
close $report
