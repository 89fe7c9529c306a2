# Desna-SCH top, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cells get the wider 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other inputs
set other_inputs [get_ports {arr_valid[*] arr_output[*] arr_class[*] hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] test_mode scan_en bist_start}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# Other outputs
set other_outputs [get_ports {gnt_valid[*] gnt_output[*] gnt_class[*] slot_sync xbar_valid[*] xbar_input[*] xbar_load hreadyout hresp hrdata[*] bist_done bist_fail}]
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Resets
set_input_delay {*}$outside -max 5000 [get_ports {rst_n hresetn}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n hresetn}]

# Both resets are asynchronous to clk and enter two-flop synchronizers, which
# absorb any arrival time. One period bounds the wire to the first stage.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# A reset edge can land anywhere in the cycle, so hold into the first stage
# carries no meaning.
set_false_path -hold -from [get_ports {rst_n hresetn}]
