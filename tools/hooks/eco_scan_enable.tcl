# Transition of the scan enable's tree on the routed database

# The functional constraints hold scan_en at 0 by case analysis, and under it
# laypnr's timer gives the scan enable's buffer tree no transition of its own,
# so no repair of the flow judges that tree against the libraries' 320 ps.
# Sign-off's timer does judge it, in both modes (run T10: six SE pins at up to
# 0.3296 ns at SS, behind a BUFx2 that repair_design had put there for load).
# This stage frees scan_en, so that the tree is timed as the signal it is in
# the shift mode, repairs transition and load with ECO_SCAN_SLEW_MARGIN percent
# in hand, routes the changed nets again, and reads the constraints as they
# are once more. It fails if a pin is still over its limit with scan_en free,
# if the route leaves a marker, or if setup or hold at either corner ends
# more than half a picosecond worse than before, or below the repair's margins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/via_rc.tcl
set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]

proc time_design {spef free} {
  global extract_args
  extract_parasitics {*}$extract_args
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  if {$free} {
    unset_case_analysis [get_ports scan_en]
  }
}
proc worst_slack {kind corner} {
  set worst 1e9
  foreach end [sta::find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return $worst
}
proc slacks {} {
  set found [dict create]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set found setup_$corner [worst_slack max $corner]
    dict set found hold_$corner [worst_slack min $corner]
  }
  return $found
}
proc note_slacks {when found} {
  dict for {name value} $found {
    puts [format "scan enable: %s, %s %.1f ps" $when $name $value]
  }
}

# before: slack with the constraints as they are, then the limits with scan_en free
time_design $::env(RESULTS_DIR)/5_2_route_pre_scan_enable.spef 0
set before [slacks]
note_slacks before $before
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "scan enable: before, $slew_before pins over their transition limit and $cap_before over their load limit, scan_en free"
report_check_types -max_slew -max_capacitance -violators -digits 1

if {$slew_before + $cap_before > 0} {
  # Limits only: setup and hold are left to the closing repairs before this
  # stage, and judged against them below.
  repair_routed_timing -rounds 1 -skip_hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(ECO_SCAN_SLEW_MARGIN) -cap_margin $::env(ECO_SCAN_SLEW_MARGIN)] \
    -extract_args $extract_args \
    -route_args [list -droute_end_iter 64]
}

# after: the limits with scan_en free, then slack as the constraints are
time_design $::env(RESULTS_DIR)/5_2_route.spef 1
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "scan enable: after, $slew_after pins over their transition limit and $cap_after over their load limit, scan_en free"
report_check_types -max_slew -max_capacitance -violators -digits 1
read_sdc $::env(MODE_SDC)
set after [slacks]
note_slacks after $after

set problems {}
if {$slew_after + $cap_after > 0} {
  lappend problems "$slew_after transition and $cap_after load violations are left"
}
dict for {name value} $after {
  set was [dict get $before $name]
  set margin [expr {[string match setup_* $name] ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
  if {$value < $was - 0.5 && $value < $margin} {
    lappend problems [format "%s fell from %.1f to %.1f ps, below the margin of %s ps" $name $was $value $margin]
  }
}
if {[llength $problems]} {
  error "scan enable: [join $problems {; }]"
}

# the record that the route check shows beside its own figures
file mkdir $::env(RECORDS)
set record [open $::env(RECORDS)/route_timing.txt w]
puts $record [format "setup_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  puts $record [format "setup_slack_%s_ps %.1f" $corner [dict get $after setup_$corner]]
  puts $record [format "hold_slack_%s_ps %.1f" $corner [dict get $after hold_$corner]]
}
close $record

write_db $::env(RESULTS_DIR)/5_2_route.odb
