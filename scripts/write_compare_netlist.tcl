# Netlist of a saved layout for the equivalence check, without the scan outputs

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)

# The RTL ties the scan outputs low, so they are compared on neither side. Their nets stay
# as inner wires of the last flop of each chain.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVE_PORTS) {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if { $removed == 0 } {
  error "write_compare_netlist: no port matches $::env(REMOVE_PORTS)"
}

write_verilog $::env(NETLIST)
puts "write_compare_netlist: $removed ports removed, [llength [$block getInsts]] instances"
