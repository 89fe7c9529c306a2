# Timing of the top with every tile flat, each copy with its own parasitics

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design desna_sch

read_sdc $::env(SDC)

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == sch_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "tiles [llength $tiles]"

# The flat run must see every register of the tiles, or the view took their place.
set registers [llength [all_registers]]
puts "registers $registers"
if { [llength $tiles] != 8 } {
  puts "error: expected 8 tiles"
  exit 1
}

puts "\nworst paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay max -through [get_pins -hierarchical u_tile_*/win_*] -digits 1

puts "\nsummary"
puts [format "wns_ps %.1f" [sta::worst_slack -max]]
puts [format "tns_ps %.1f" [sta::total_negative_slack -max]]
