# Closing repair on the routed and repaired database

# The repair on the routed database (tools/hooks/eco.tcl) stops once a round
# gains less than its threshold. Where setup still misses narrowly, this
# stage takes every gain that a round can route, and at its end shortens the
# late nets that go round and moves the clocks of late registers. It reads
# the repaired database and writes it back, timed as the repair times it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/via_rc.tcl

set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
extract_parasitics {*}$extract_args
write_spef $::env(RESULTS_DIR)/5_2_route_pre_close.spef
read_spef $::env(RESULTS_DIR)/5_2_route_pre_close.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

repair_routed_timing -rounds $::env(ECO_CLOSE_ROUNDS) -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args \
  -route_args [list -droute_end_iter 64]

extract_parasitics {*}$extract_args
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
read_sdc $::env(MODE_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

proc worst_slack {kind corner} {
  set worst 1e9
  foreach end [sta::find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return $worst
}
file mkdir $::env(RECORDS)
set record [open $::env(RECORDS)/route_timing.txt w]
puts $record [format "setup_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  puts $record [format "setup_slack_%s_ps %.1f" $corner [worst_slack max $corner]]
  puts $record [format "hold_slack_%s_ps %.1f" $corner [worst_slack min $corner]]
}
close $record

write_db $::env(RESULTS_DIR)/5_2_route.odb
