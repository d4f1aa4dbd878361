# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# time the router's wires before the repair
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# repair setup, hold and limits, then route and extract again round by round
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64]
report_worst_slack -max
report_worst_slack -min
report_tns

# record the slack on the routed wires, at the slow and fast corners together
file mkdir $::env(RECORDS)
set record [open $::env(RECORDS)/route_timing.txt w]
puts $record [format "setup_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $record

write_db $::env(RESULTS_DIR)/5_2_route.odb
