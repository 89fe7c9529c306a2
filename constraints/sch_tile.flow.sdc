# Scheduling tile, for synthesis and layout

# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
source constraints/sch_tile.drivers.sdc
source constraints/sch_tile.budgets.sdc

# Scan enable and test mode stay free here, so that both the functional and the shift paths
# through the scan flops and the clock gates are timed and repaired.
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en test_mode}]
