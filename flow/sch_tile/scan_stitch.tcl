# First placement and scan stitching by location

source [file join [file dirname [info script]] .. common scan.tcl]

# The pins are fixed in the floorplan, so the stock step places nothing here.
global_placement -skip_io -density [place_density_with_lb_addon]

scan_stitch_chains 2 scan_en {scan_in[%d]} {scan_out[%d]}
