# Constraints after the clock tree

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
