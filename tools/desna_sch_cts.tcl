# Clock tree setup of the top, ahead of the stock tree step

# The platform's clock wire value (51 ohm/um) is that of a thin layer. The tree runs on
# M4 to M7, so its estimates take M5's values.
set_wire_rc -clock -layer M5

# Useful skew for the reductions. The quad registers end the paths from the tiles' request
# pins, which cross up to a third of the strip, and start the root compare, which has time
# to give since the step's reduction left the root cycle. They are clocked 150 ps late, and
# the tree builds the latency as skew (-latency_as_skew).
set quad_clocks [get_pins -of_objects [get_cells -hierarchical *.quad*] -filter "name == CLK"]
set_clock_latency 150 $quad_clocks
utl::info FLW 9131 "cts: [llength $quad_clocks] quad registers clocked 150 ps late"
