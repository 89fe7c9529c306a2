# Placed tile with one AND gate turned into an OR gate

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {^AND2} $name OR2 other] } {
    set master [[ord::get_db] findMaster $other]
    if { $master ne "NULL" && [$inst swapMaster $master] } {
      puts "break_netlist: [$inst getName] is now $other"
      break
    }
  }
}

write_db $::env(ODB_OUT)
