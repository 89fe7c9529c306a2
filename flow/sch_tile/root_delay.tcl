# Buffers at the clock root, to hold the tile's insertion delay at a target

# With the gates gathered at the centre the tree is some 55 ps shorter than in layout
# tile-07, and the top then clocked the tiles' registers ahead of its own and missed setup
# (run top-40c). A chain of small buffers at the pin gives the latency back, and each of
# them drives only the next. TILE_CLOCK_ROOT_PS is the target mean arrival at the flops at
# SS without derates, as the level report measures it.
set root_target [expr { double($::env(TILE_CLOCK_ROOT_PS)) }]
set root_cell BUFx2_ASAP7_75t_L
set root_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set root_limit 8

proc root_delay_mean {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "-INF" } {
      error "root_delay: no clock at [get_full_name $pin]"
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "root_delay: no flop clock pins"
  }
  return [expr { $sum / $count }]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# chain beside the tree's first buffer, two rows between its cells
set root_net [$block findNet clk]
set loads [$root_net getITerms]
if { [llength $loads] == 0 } {
  error "root_delay: clk drives no cell"
}
set sum_x 0
set sum_y 0
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
  set sum_y [expr { $sum_y + [$box yMin] }]
}
set chain_x [expr { $sum_x / [llength $loads] }]
set chain_y [expr { $sum_y / [llength $loads] }]

# add one buffer at a time
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [root_delay_mean]
set mean $before
set added 0
set step 0.0
while { $added < $root_limit } {
  if { $added > 0 } {
    set step [expr { ($mean - $before) / $added }]
  }
  if { $mean >= $root_target - $step / 2.0 } {
    break
  }
  incr added
  set y [expr { $chain_y + 2 * $added * $row_height }]
  set inst [insert_buffer -buffer_cell $root_cell -net clk \
    -location [list [expr { double($chain_x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clk_root_delay -net_name clk_root_delay]

  # Short nets between cells in one column, so they take the default rule: the tree's
  # wide rule, which the new nets inherit, cannot keep its spacing there.
  set db_inst [$block findInst [get_full_name $inst]]
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getName] ne "clk" && ![$net isSpecial] } {
      $net setSigType CLOCK
      $net setNonDefaultRule NULL
    }
  }
  estimate_parasitics -placement
  set mean [root_delay_mean]
}
if { $mean < $root_target - $step / 2.0 } {
  error [format "root_delay: mean clock arrival %.1f after %d buffers, target %.1f" \
    $mean $added $root_target]
}

# One chain buffer is about 20 ps, so the mean lands up to 10 ps off the target, and a
# tile 10 ps off shifts every path between the tiles and the top's registers by as much.
# Each chain buffer then takes the size that brings the mean nearest the target.
set chain_insts {}
foreach inst [$block getInsts] {
  if { [string match clk_root_delay* [$inst getName]] } {
    lappend chain_insts $inst
  }
}
foreach inst $chain_insts {
  set best_master [$inst getMaster]
  set best_error [expr { abs($mean - $root_target) }]
  foreach name $root_sizes {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      error "root_delay: no cell $name"
    }
    $inst swapMaster $master
    estimate_parasitics -placement
    set trial [root_delay_mean]
    if { abs($trial - $root_target) < $best_error - 0.05 } {
      set best_master $master
      set best_error [expr { abs($trial - $root_target) }]
    }
  }
  $inst swapMaster $best_master
  estimate_parasitics -placement
  set mean [root_delay_mean]
  utl::info FLW 9171 [format "root_delay: %s sized %s, mean arrival %.1f" [$inst getName] \
    [$best_master getName] $mean]
}

# The chain can only add delay. A tree that comes out later than the target leaves the
# top's tree, which is balanced against the target, clocking the tiles late.
if { $mean > $root_target + 10.0 } {
  error [format "root_delay: mean clock arrival %.1f is more than 10 ps past the target %.1f" \
    $mean $root_target]
}
utl::info FLW 9170 [format "root_delay: %d buffers at the clock pin, mean arrival %.1f -> %.1f, target %.1f" \
  $added $before $mean $root_target]
