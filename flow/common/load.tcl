# A saved layout with its libraries and constraints, for reports and views

source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
