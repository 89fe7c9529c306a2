# Picture of a placed level: cells and macros, no metal

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ni {ROUTING CUT} } {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE)
