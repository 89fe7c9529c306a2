# Rows and taps

# Rows run right up to the macros, because the wrapper strip between a tile and its
# SRAMs is only 48 sites wide. The rails along a tile's north and south edges then
# touch its M1 obstruction (PDN-0252). Leaving that row out cost 120 ps of slack in
# run top-10, so the rows stay until the tile's abstract keeps its M1 obstruction
# off the edge.
cut_rows -halo_width_x 0 -halo_width_y 0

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
