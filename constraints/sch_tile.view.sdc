# Scheduling tile, for its timing views

# The top's own constraints add driving cells, loads and derates to the view, so none
# stand here.
create_clock -name clk -period 1111 [get_ports clk]
