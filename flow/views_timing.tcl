# Timing views of one corner

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)

# read the corner's libraries and the routed block
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typ { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "views: no libraries for corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read after the wires. The constraints have no
# set_driving_cell, because the timing model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# read the wires again, since a load set after them is timed wrongly until then
read_spef $out/${design}_$corner.spef

# record the clock latency and slack that the model is made from
set record [open $out/${design}_$corner.txt w]
puts $record "database: $::env(VIEW_ODB), sha256 [lindex [exec sha256sum $::env(VIEW_ODB)] 0]"
puts $record "corner: $corner"
puts $record [format "setup WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "hold WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $record
report_clock_latency -digits 1 >> $out/${design}_$corner.txt
report_clock_latency -digits 1

# write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
