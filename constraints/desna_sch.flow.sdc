# Desna-SCH top, for placement and repair (ps, fF)

# Fabric clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells get the wider 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Functional timing with scan_en and test_mode left free. Shift paths then get
# hold repair, and the clock gates stay timed, which a gate with its test enable
# held high would not be.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Arrivals and grants
set arrival_ports [get_ports {arr_valid[*] arr_output[*] arr_class[*]}]
set_input_delay {*}$outside -max 500 $arrival_ports
set_input_delay {*}$outside -min 0 $arrival_ports

set grant_ports [get_ports {gnt_valid[*] gnt_output[*] gnt_class[*] slot_sync}]
set_output_delay {*}$outside -max 500 $grant_ports
set_output_delay {*}$outside -min 0 $grant_ports

# Crossbar settings
set crossbar_ports [get_ports {xbar_valid[*] xbar_input[*] xbar_load}]
set_output_delay {*}$outside -max 555 $crossbar_ports
set_output_delay {*}$outside -min 0 $crossbar_ports

# AHB-Lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$outside -max 610 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$outside -max 610 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Test and BIST
set test_inputs [get_ports {test_mode scan_en scan_in[*] bist_start}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Resets
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 610 [get_ports hresetn]
set_input_delay {*}$outside -min 0 [get_ports hresetn]

# Both resets are asynchronous to clk and enter two-flop synchronizers, which
# absorb any arrival time. One period bounds the wire to the first stage. The
# bound counts from the port's arrival, which after the tree includes the mean
# clock arrival, so that is added to the input budget and the period.
# With both corners loaded, the slow corner's arrival serves.
if { [catch { mean_clock_arrival clk } mean_arrival] } {
  set mean_arrival [mean_clock_arrival clk slow]
}
set reset_bound [expr {$mean_arrival + 1111}]
set_max_delay [expr {$reset_bound + 500}] -ignore_clock_latency -from [get_ports rst_n]
# The bus slave also samples hresetn in a flop of its own, u_bus_slave.hresetn_seen, to
# take a transfer in the first cycle that begins with the pin high. AHB-Lite releases
# HRESETn just after a rising edge, so that path keeps the port's input budget, and the
# bound covers only the first stage of the synchronizer.
set_max_delay [expr {$reset_bound + 610}] -ignore_clock_latency -from [get_ports hresetn] \
  -to [get_pins {u_bus_reset_sync.first_stage_n*/D}]
# A reset edge can land anywhere in the cycle, so hold into the first stage
# carries no meaning.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_bus_reset_sync.first_stage_n*/D}]

# Scan enable and test mode are constant in functional mode, where sign-off holds
# them by case analysis, and are timed at the 10 ns shift period in shift mode.
# Their port paths get the shift budget here, so that repair does not chase the
# tiles' scan enable trees at the functional period.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]

# The tiles' chains 0 to 15 pass gates in the top that hold them low while test_mode is 0,
# so sign-off's functional and BIST modes find no path through their ports. With test_mode
# free here, those port paths get the shift budget, so that repair does not chase up to
# 700 um of wire between the west edge and the far tiles at the functional period.
set tile_chain_inputs {}
set tile_chain_outputs {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend tile_chain_inputs "scan_in\[$chain\]"
  lappend tile_chain_outputs "scan_out\[$chain\]"
}
set_max_delay 5000 -from [get_ports $tile_chain_inputs]
set_max_delay 5000 -to [get_ports $tile_chain_outputs]
