# Constraints of one mode on a placed design: every command matches, every endpoint is timed

source [file join [file dirname [info script]] check_common.tcl]

load_layout
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# A query that matches nothing, or a command that then does nothing, only warns while
# the file is read. Every warning or error printed meanwhile fails the mode.
check sdc_$mode {
  utl::teeStringBegin
  set failed [catch { read_sdc $::env(SDC) } message]
  set printed [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $printed "\n"] {(?i)warning|error}]
  if { $failed } {
    lappend warnings $message
  }
  verdict sdc_$mode [expr { [llength $warnings] == 0 }] \
    "[file tail $::env(SDC)] read with [llength $warnings] warnings[first_names $warnings]"
}

proc listed_pins { file } {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return [lmap line $lines { expr { [string match "  *" $line] ? [string trim $line] : [continue] } }]
}

check unconstrained_$mode {
  set file [file join $report_dir unconstrained_$mode.rpt]
  check_setup -verbose -unconstrained_endpoints > $file
  set pins [listed_pins $file]
  verdict unconstrained_$mode [expr { [llength $pins] == 0 }] \
    "[llength $pins] unconstrained endpoints[first_names $pins]"
}

check unclocked_$mode {
  set file [file join $report_dir unclocked_$mode.rpt]
  check_setup -verbose -no_clock > $file
  set pins [listed_pins $file]
  verdict unclocked_$mode [expr { [llength $pins] == 0 }] \
    "[llength $pins] register clock pins without a clock[first_names $pins]"
}

finish check_constraints
