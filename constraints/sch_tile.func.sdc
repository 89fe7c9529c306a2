# Scheduling tile, functional mode

# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# In functional mode the scan enable and the clock gates' test enables stay low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ports
source constraints/sch_tile.drivers.sdc
source constraints/sch_tile.budgets.sdc
