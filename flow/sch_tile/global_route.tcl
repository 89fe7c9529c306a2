# Repair on the global route's wires

# The stock step sets DONT_USE_CELLS again ahead of its repair. The scan flops are taken
# off it, so that repair can still size the flops that drive the ports.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

# No M1 or M2 wire within 200 nm of the north and south edges. The top's rails lie half
# inside the tile along both edges, and with the slot group's pins packed on the north
# edge the router took the last M2 track there, 36 nm from the edge, which the views
# refuse (run tile-38). The strips stop 37 nm short of the edges, inside the part of the
# abstract's M1 and M2 blockage that the views keep.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set inner [expr { round(0.200 * $dbu) }]
set outer [expr { round(0.037 * $dbu) }]
foreach name {M1 M2} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [expr { [$die yMin] + $outer }] [$die xMax] [expr { [$die yMin] + $inner }]
  odb::dbObstruction_create $block $layer [$die xMin] [expr { [$die yMax] - $inner }] [$die xMax] [expr { [$die yMax] - $outer }]
}
