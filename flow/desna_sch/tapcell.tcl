# Rows and taps

# Rows run up to one site from the macros. The tile's abstract blocks M1 and M2 over the
# whole tile, and the rails of rows that ended at its east and west edges touched that
# blockage (12,595 shorts in the router's check of run top-24). A row along a tile's
# north or south edge stays, since leaving it out cost 120 ps of slack in run top-10,
# and pdngen keeps its rail off the tile.
cut_rows -halo_width_x 0.054 -halo_width_y 0

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0

# The gap between an SRAM column and the next tile keeps no rows, which would only hold
# taps. This runs after tapcell, because tapcell cuts the rows again: the two rows between
# the SRAMs of a column came back east of the column with their taps, and their rails
# were left without a strap (check_power_grid, 53 VDD and 109 VSS shapes apart on the
# placed top of run top-71g).
set block [ord::get_db_block]
set minimum_width 2000
set narrow {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < $minimum_width } {
    lappend narrow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(TAP_CELL_NAME) } {
    continue
  }
  set box [$inst getBBox]
  foreach row $narrow {
    lassign $row x0 y0 x1 y1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      odb::dbInst_destroy $inst
      break
    }
  }
}
