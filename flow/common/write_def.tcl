# DEF of a saved layout

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
write_def $::env(DEF)
