# Tiles in one row, each with its SRAM column on the east side

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster sch_tile]
set sram_master [$db findMaster fakeram7_256x32]
plan_derive [$tile_master getWidth] [$tile_master getHeight] [lmap mterm [$tile_master getMTerms] { $mterm getName }]

# Instances by master, keyed by the indices in their hierarchical names. A tile
# carries one index. An SRAM carries its tile and its memory number, or one
# running index with the memory number in the lowest bit.
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set indices [regexp -all -inline {[0-9]+} $name]
  if { [$inst getMaster] eq $tile_master } {
    if { [llength $indices] != 1 } {
      error "macros: tile $name has no single index"
    }
    dict set tiles [lindex $indices 0] $inst
  } elseif { [$inst getMaster] eq $sram_master } {
    switch [llength $indices] {
      1 { set key [list [expr { [lindex $indices 0] / 2 }] [expr { [lindex $indices 0] % 2 }]] }
      2 { set key $indices }
      default { error "macros: SRAM $name has no tile and memory index" }
    }
    if { [dict exists $srams $key] } {
      error "macros: SRAM $name and [[dict get $srams $key] getName] share index $key"
    }
    dict set srams $key $inst
  }
}
if { [dict size $tiles] != $::plan(tiles) || [dict size $srams] != 2 * $::plan(tiles) } {
  error "macros: found [dict size $tiles] tiles and [dict size $srams] SRAMs"
}

# Placement
for { set tile 0 } { $tile < $::plan(tiles) } { incr tile } {
  set inst [dict get $tiles $tile]
  $inst setOrient R0
  $inst setLocation [plan_tile_x $tile] $::plan(tile_y)
  $inst setPlacementStatus FIRM
  puts "macros: tile $tile [$inst getName] at [plan_um [plan_tile_x $tile]] [plan_um $::plan(tile_y)]"

  foreach memory {0 1} {
    set inst [dict get $srams [list $tile $memory]]
    $inst setOrient R0
    $inst setLocation [plan_sram_x $tile] [plan_sram_y $memory]
    $inst setPlacementStatus FIRM
    puts "macros: SRAM $memory of tile $tile [$inst getName] at\
      [plan_um [plan_sram_x $tile]] [plan_um [plan_sram_y $memory]]"
  }
}
