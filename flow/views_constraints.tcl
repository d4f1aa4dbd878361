# Constraints of one mode for the top

set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_DIR)

# read the slow corner and the routed block with its extracted wires
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The mode's own constraints, driving cells included. Each port budget is tied
# to the register nearest the mean clock arrival, which is only right once the
# tree is built and the extracted wires are read.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# record the reference registers and the slack on them
set record [open $out/${design}_$mode.txt w]
puts $record "database: $::env(VIEW_ODB), sha256 [lindex [exec sha256sum $::env(VIEW_ODB)] 0]"
puts $record "mode: $mode, corner: slow"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    error "views: $name has no reference register, so the budgets would not follow the tree"
  }
  puts $record [format "reference register of %s: %s, mean arrival %.1f ps" $name [get_full_name $reference] \
    [mean_clock_arrival $name]]
}
puts $record [format "setup WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "hold WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $record

write_sdc -digits 4 $out/${design}_$mode.sdc
