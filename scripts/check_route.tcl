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

# Read the routed design at one corner. The slow session makes every check
# and extracts the wires; the fast session times the same extraction.
set corner [setting CHECK_CORNER]
if {$corner ni {slow fast}} {
  puts "FAIL unknown corner $corner"
  exit 1
}
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib [setting [string toupper $corner]_LIB_FILES] {
  read_liberty $lib
}
read_def [setting CHECK_DEF]
puts "check: [setting CHECK_DEF] at the $corner corner"
set block [ord::get_db_block]

if {$corner eq "slow"} {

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

  # A route that fails here is not timed.
  if {$failures} {
    puts "check-route: $failures failures at the $corner corner, timing not judged"
    exit 1
  }
}

# Extract the wires with the kit's via resistance. The extraction reaches the
# timer only through a SPEF file: without it, run 23's routed design read
# 86 ps of hold misses on cfg_clk paths at the slow corner that sign-off,
# which reads its SPEF, did not see.
set spef [setting CHECK_SPEF]
if {$corner eq "slow"} {
  source [setting PROJECT_ROOT]/flow/via_rc.tcl
  extract_parasitics -ext_model_file [setting RCX_RULES]
  write_spef $spef
} elseif {![file exists $spef]} {
  puts "FAIL the slow session's parasitics $spef are missing"
  exit 1
}
read_spef $spef

# Read the constraints once the wires are in, so that the port budgets count
# from the register that the extracted tree puts nearest the mean arrival.
set ::clock_tree_built 1
read_sdc [setting MODE_SDC]
set_propagated_clock [all_clocks]

# the repair's own figures for this corner, shown beside the check's
set record [setting ROUTE_TIMING_RECORD]
if {![file exists $record]} {
  puts "FAIL the routed timing record $record is missing"
  exit 1
}
set source [open $record]
set repair [read $source]
close $source

# setup and hold at this corner, and the hold margin that flat timing at the top needs
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
foreach {kind slack} [list setup $setup hold $hold] {
  if {![regexp -line "^${kind}_slack_${corner}_ps (-?\\d+\\.?\\d*)\$" $repair -> repaired]} {
    puts "FAIL no ${kind}_slack_${corner}_ps in $record"
    exit 1
  }
  set text [format "%s slack %.1f ps at the %s corner (the repair read %.1f ps)" $kind $slack $corner $repaired]
  if {$slack < 0} {
    report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 5 -format end
    fail ${kind}_slack_$corner $text
  } else {
    pass $text
  }
}
if {$corner eq "fast"} {
  set margin [setting HOLD_TOP_MARGIN]
  if {$hold < $margin} {
    fail hold_top_margin [format "hold slack %.1f ps at the fast corner is below the top's margin of %s ps" $hold $margin]
  } else {
    pass [format "hold slack at the fast corner keeps the top's margin of %s ps" $margin]
  }
}

# Transition and load against the libraries' limits at this corner, as
# sign-off's electrical check judges them. This timer gives nets that the
# case analysis holds constant, such as the scan enable's tree, their
# transition too, where the layout tool's repairs give them none (run T10).
set over [dict create transition [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count]]
dict for {kind count} $over {
  if {$count} {
    report_check_types -max_slew -max_capacitance -violators -digits 4
    fail ${kind}_$corner "$count pins over their $kind limit at the $corner corner"
  } else {
    pass "no pin over its $kind limit at the $corner corner"
  }
}

file mkdir [file dirname [setting ROUTE_CHECK_RECORD]]
set out [open [setting ROUTE_CHECK_RECORD] w]
puts $out [format "setup_slack_%s_ps %.1f" $corner $setup]
puts $out [format "hold_slack_%s_ps %.1f" $corner $hold]
close $out

if {$failures} {
  puts "check-route: $failures failures at the $corner corner"
  exit 1
}
puts "check-route: passed at the $corner corner"
