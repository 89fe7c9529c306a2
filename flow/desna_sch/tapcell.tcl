# Rows and taps

# Rows run up to one site from the macros. The tile's abstract blocks M1 and M2 over the
# whole tile, and the rails of rows that ended at its east and west edges touched that
# blockage (12,595 shorts in the router's check of run top-24). A row along a tile's
# north or south edge stays, since leaving it out cost 120 ps of slack in run top-10,
# and pdngen keeps its rail off the tile.
cut_rows -halo_width_x 0.054 -halo_width_y 0

# The gap between an SRAM column and the next tile keeps no rows, which
# would only hold taps.
set minimum_width 2000
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < $minimum_width } {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
