# Netlist and estimated parasitics of the placed top, until its routed views exist

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)

write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
puts "exported [file tail $::env(NETLIST_OUT)] and [file tail $::env(SPEF_OUT)]"
