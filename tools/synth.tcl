# Synthesis of one level, driven by the variables of tools.mk

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set design [setting DESIGN]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# libraries
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] {
  read_lef $lef
}
flow_source [setting SET_RC_TCL]

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop and the latches) are barred,
# so that every register can be swapped for an SDFH or SDFL cell after the floorplan.
set_dont_use [setting SYNTH_DONT_USE]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [setting SYNTH_BLACKBOXES { }] {
  read_rtl -blackbox $module
}
read_rtl -top $design -include [setting RTL_INCLUDE .] {*}[setting RTL_FILES]
link_design

# The clock gates are placed by hand in the RTL. An enable that is constant in some level
# would else let synthesis drop its gate.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $clock_gates] > 0 } {
  set_dont_touch $clock_gates
}
puts "synth.tcl: [llength $clock_gates] clock gates held"

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Port budgets count from the clock at the registers, as in sign-off. Without a latency
# synthesis counts them from the clock port and moves inputs earlier by its tree estimate.
set_clock_latency 0 [all_clocks]

# A level whose paths cross long wires reserves their delay, which synthesis can't see,
# as extra setup uncertainty, so that the logic between them is mapped for speed.
if { [setting SYNTH_WIRE_RESERVE_PS 0] > 0 } {
  set_clock_uncertainty -setup [expr {35 + [setting SYNTH_WIRE_RESERVE_PS]}] [all_clocks]
  puts "synth.tcl: [setting SYNTH_WIRE_RESERVE_PS] ps reserved for wires"
}

synthesize -effort [setting SYNTH_EFFORT high]

# results
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_checks.txt
report_self_check > $reports/synth_self_check.txt
write_register_record -flat $reports/synth_registers.tsv
