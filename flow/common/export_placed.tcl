# Netlist and estimated parasitics of a placed level, for flat timing

source [file join [file dirname [info script]] load.tcl]

write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
puts "exported [file tail $::env(NETLIST_OUT)] and [file tail $::env(SPEF_OUT)]"
