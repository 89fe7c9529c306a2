# Placed tile with the clock pin on the wrong edge and one flop taken off its chain

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

# clk belongs at the centre of the north edge. It goes to the centre of the south edge,
# on an M5 track.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set centre [expr { (([$die xMin] + [$die xMax]) / 2 - 12) / 48 * 48 + 12 }]
place_pin -pin_name clk -layer M5 -location [list [expr { double($centre) / $dbu }] 0] -force_to_die_boundary

# The first flop whose scan output feeds the next scan input directly is bypassed: the next
# flop takes its scan input, and its own scan input is left open.
foreach inst [$block getInsts] {
  if { ![string match {SDF*} [[$inst getMaster] getName]] } {
    continue
  }
  set previous [[$inst findITerm SI] getNet]
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set next $iterm
    }
  }
  if { $previous ne "NULL" && $next ne "" } {
    [$inst findITerm SI] disconnect
    $next disconnect
    $next connect $previous
    puts "break_floorplan: [$inst getName] taken off its chain"
    break
  }
}

write_def $::env(DEF)
