# Netlist and estimated parasitics of a placed level, for flat timing

source [file join [file dirname [info script]] read_layout.tcl]
source $::env(SET_RC_TCL)

# No constraints are read here. The estimate leaves out ideal clock nets and nets that case
# analysis holds constant, and every mode holds scan_en and test_mode, so with the modes'
# constraints the clock, the scan enable tree and the test mode nets reached flat timing
# without parasitics.
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
puts "exported [file tail $::env(NETLIST_OUT)] and [file tail $::env(SPEF_OUT)]"
