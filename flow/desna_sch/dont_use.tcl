# The stock floorplan and post-placement repair steps load the design without the
# dont-use list, and their repairs then take the platform's barred cells (the xp
# sizes and the HB delay cells). The list is set again before them.
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis is barred from the scan flops, but once the flops are swapped, repair must be
# free to size them and change their threshold like any other cell.
unset_dont_use [get_lib_cells {*/SDFH* */SDFL*}]
