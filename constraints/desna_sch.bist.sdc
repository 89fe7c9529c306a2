# Desna-SCH top, memory BIST mode (ps, fF)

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

# Scan shift is off while the BIST engine runs.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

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
set reset_bound [expr {[mean_clock_arrival clk] + 1111}]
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
