# Results and loading, shared by the layout checks

set counts [dict create PASS 0 FAIL 0 SKIP 0]

proc report { status name text } {
  puts [format "%-4s  %-19s %s" $status $name $text]
  dict incr ::counts $status
}

proc verdict { name ok text } {
  report [expr { $ok ? "PASS" : "FAIL" }] $name $text
}

# A check that stops with an error fails.
proc check { name body } {
  if { [catch { uplevel #0 $body } message] } {
    report FAIL $name "can't run: $message"
  }
}

proc first_names { names } {
  if { [llength $names] == 0 } {
    return ""
  }
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } {
    lappend shown "and [expr { [llength $names] - 5 }] more"
  }
  return " ([string map {\\ {}} [join $shown ", "]])"
}

# The layout comes from ODB, or from DEF where that is set. A design that can't be read
# ends the script with exit code 2.
proc load_layout { } {
  if { [catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
      read_lef $lef
    }
    if { [info exists ::env(LIBS)] } {
      foreach lib $::env(LIBS) {
        read_liberty $lib
      }
    }
    if { [info exists ::env(DEF)] && $::env(DEF) ne "" } {
      read_def $::env(DEF)
    } else {
      read_db $::env(ODB)
    }
    if { [ord::get_db_block] eq "NULL" } {
      error "no design was read"
    }
  } message] } {
    puts "FAIL  load                $message"
    exit 2
  }
}

proc finish { script } {
  puts [format "%s: %d passed, %d failed, %d skipped" $script \
    [dict get $::counts PASS] [dict get $::counts FAIL] [dict get $::counts SKIP]]
  if { [dict get $::counts FAIL] > 0 } {
    exit 1
  }
}
