# First placement and the top's own chains

source [file join [file dirname [info script]] .. common scan.tcl]

# The pins are fixed in the floorplan, so the stock step places nothing here.
global_placement -skip_io -density [place_density_with_lb_addon]

# Chains 0 to 15 run through the tiles. The top's flops split by y into chain 16 (north)
# and chain 17 (south), and each chain runs out from the west end and back, because the
# functional mode times its first and last flop against the 500 ps budgets of its ports
# on the west edge. Neither chain may end on a reset synchronizer's first stage, whose
# output would then also leave the block through a scan output.
scan_stitch_chains 2 scan_en {scan_in[%d]} {scan_out[%d]} 6.0 16 {u_*_reset_sync.first_stage*} west

# Left to repair, the enable became a string of 33 buffers, so it gets a tree of its own.
# The top's flops lie far apart along the bands, and leaves of BUFx4f driving 12 of them
# broke the slew limit at 72 pins on the routed top of run top-27, so the leaves are
# BUFx12f driving 8.
scan_buffer_enable scan_en BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 8

# The grid's global connections were made in the floorplan, before these buffers existed.
global_connect
