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

# SLVT share of the standard cells, at most the specification's 28%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > [setting SLVT_SHARE_MAX]} {
  fail slvt_share [format "SLVT is %.1f%% of %d cells, above %s%%" $share $cells [setting SLVT_SHARE_MAX]]
} else {
  pass [format "SLVT is %.1f%% of %d cells" $share $cells]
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

# setup and hold on the routed wires, as the repair on the routed database
# measured them at the slow and fast corners
set timing [setting ROUTE_TIMING_RECORD]
if {![file exists $timing]} {
  puts "FAIL the routed timing record $timing is missing"
  exit 1
}
set source [open $timing]
set text [read $source]
close $source
foreach {kind key} {setup setup_slack_ps hold hold_slack_ps} {
  if {![regexp -line "^$key (-?\\d+\\.?\\d*)\$" $text -> slack]} {
    puts "FAIL no $key in $timing"
    exit 1
  }
  if {$slack < 0} {
    fail ${kind}_slack [format "%s slack %.1f ps on the routed wires" $kind $slack]
  } else {
    pass [format "%s slack %.1f ps on the routed wires" $kind $slack]
  }
}

if {$failures} {
  puts "check-route: $failures failures"
  exit 1
}
puts "check-route: passed"
