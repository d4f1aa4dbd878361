# Route check on a routed DEF

set failures 0
proc pass {text} {
  puts "PASS $text"
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# Keys of the project's own checks that signoff/pending lists as open
set listed {}
set pending [file join [setting PROJECT_ROOT] signoff pending]
if {[file exists $pending]} {
  set source [open $pending]
  foreach line [split [read $source] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend listed $key
    }
  }
  close $source
}

# Count a failure unless its key is listed as open.
proc fail {key text} {
  global failures listed
  if {$key in $listed} {
    puts "OPEN $text (listed in signoff/pending as $key)"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# read the routed design at the slow corner
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
read_def [setting CHECK_DEF]
puts "check: [setting CHECK_DEF]"
set block [ord::get_db_block]

# router DRC markers left after detailed route
set report [setting ROUTE_DRC_REPORT]
if {![file exists $report]} {
  puts "FAIL the router's DRC report $report is missing"
  exit 1
}
set source [open $report]
set markers [regexp -all -line {^violation type:} [read $source]]
close $source
if {$markers} {
  fail route_drc "$markers router DRC violations in $report"
} else {
  pass "no router DRC violations"
}

# signal nets of two pins or more without wires
set unrouted 0
set examples {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }
}
if {$unrouted} {
  fail unrouted_nets "$unrouted signal nets without wires, such as [join $examples {, }]"
} else {
  pass "every signal net of two pins or more has wires"
}

# every supply net in one piece, with each instance's supply pins on it
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail supply_$supply "supply net $supply: $message"
  } else {
    pass "supply net $supply is connected"
  }
}

# setup and hold at the slow corner on extracted wires, with the port budgets
# counted from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
source [setting SET_RC_TCL]
extract_parasitics -ext_model_file [setting RCX_RULES]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
# show the worst ends of a failing kind
if {$setup < 0} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}
if {$hold < 0} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
if {$setup < 0} {
  fail setup_slack [format "setup slack %.1f ps at the slow corner" $setup]
} else {
  pass [format "setup slack %.1f ps at the slow corner" $setup]
}
if {$hold < 0} {
  fail hold_slack [format "hold slack %.1f ps at the slow corner" $hold]
} else {
  pass [format "hold slack %.1f ps at the slow corner" $hold]
}

if {$failures} {
  puts "check-route: $failures failures"
  exit 1
}
puts "check-route: passed"
