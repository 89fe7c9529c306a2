#!/usr/bin/env -S laypnr -threads 2 -exit
# Netlist of a saved layout for the scan shift simulation

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
