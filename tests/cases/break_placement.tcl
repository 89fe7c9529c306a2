# Placed tile with two cells on top of each other and one cell off its supply

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

set cells [lmap inst [$block getInsts] { expr { [[$inst getMaster] getType] eq "CORE" ? $inst : [continue] } }]
set moved [lindex $cells 100]
set target [lindex $cells 200]
$moved setLocation {*}[$target getLocation]
puts "break_placement: [$moved getName] moved onto [$target getName]"

set cut [lindex $cells 300]
[$cut findITerm VDD] disconnect
puts "break_placement: VDD of [$cut getName] cut"

write_db $::env(ODB_OUT)
