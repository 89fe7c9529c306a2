# The top's row of tiles, as far as the tile's outline must suit it (nm)

# Tiles go on a grid of 432 nm across (sites of 54, M5 tracks of 48, M3 tracks of 36)
# and 2160 nm up (rows of 270, M4 tracks of 48), so that their pins stay on track.
set ::plan(grid_x) 432
set ::plan(grid_y) 2160
set ::plan(site) 54

# The core's M5 straps as pdn.tcl draws them: the first VDD strap's centre from the
# core's west edge, the pitch, a strap's width and the width of a VDD/VSS pair.
set ::plan(M5) {1200 2160 120 312}

# The channel east of a tile holds the wrapper strip, the SRAM column and a gap to the
# next tile, within the specification's 12 um.
set ::plan(channel_max) 12000
set ::plan(strip) 2592
set ::plan(sram_width) 8360
set ::plan(gap_min) 500

# The tile pitch is a whole number of strap pitches, so that every tile and every SRAM
# column meets the straps at the same place. With a pitch on the 432 nm grid alone the
# eight tiles meet them at five places, and wherever a pair comes within a few tens of
# nm of a tile's M4 pins the router leaves markers there (runs top-30 and top-51).
proc plan_pitch { tile_width } {
  set strap_pitch [lindex $::plan(M5) 1]
  return [expr { (($tile_width + $::plan(channel_max)) / $strap_pitch) * $strap_pitch }]
}

proc plan_channel_fits { tile_width } {
  set channel [expr { [plan_pitch $tile_width] - $tile_width }]
  return [expr { $channel >= $::plan(strip) + $::plan(sram_width) + $::plan(gap_min) }]
}
