# Scan order, constraints and balance after the clock tree

source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# Port budgets now count from the registers' mean clock arrival, on the
# tree's estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(MODE_SDC)

# Delay the cfg_clk tree to the mean arrival of core_clk. The small cfg_clk
# tree arrives about 170 ps before the large one, and every path from the
# configuration slave into the core would need that much hold padding.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts [format "clock balance: core_clk %.1f ps, cfg_clk %.1f ps before the delay" $core_mean $cfg_mean]
set delay_cell $::env(CLOCK_DELAY_CELL)
set port_net [get_nets -of_objects [get_ports cfg_clk]]
for {set stage 0} {$stage < $::env(CLOCK_DELAY_STAGES_MAX)} {incr stage} {
  if {$core_mean - $cfg_mean < $::env(CLOCK_BALANCE_TOLERANCE)} break
  insert_buffer -buffer_cell $delay_cell -net $port_net \
    -buffer_name cfg_clk_delay_$stage -net_name cfg_clk_delay_$stage
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
}
puts [format "clock balance: cfg_clk %.1f ps after %d delay cells" $cfg_mean $stage]
source $::env(PROJECT_ROOT)/flow/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/port_hold_pads.tcl
detailed_placement

report_worst_slack -max
report_worst_slack -min

repair_timing_helper
source $::env(PROJECT_ROOT)/flow/output_buffers.tcl
detailed_placement
check_placement -verbose
