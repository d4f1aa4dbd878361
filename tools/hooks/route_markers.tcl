# Design rule markers of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) 5_route.sdc

# check the whole layout as the router does, and the wiring by metal alone
drt::check_drc -output_file $::env(MARKER_REPORT)
set source [open $::env(MARKER_REPORT)]
set markers [regexp -all -line {^violation type:} [read $source]]
close $source
set faults [check_wiring]
puts "route markers: $markers design rule markers in $::env(MARKER_REPORT), $faults wiring faults in $::env(STAGE_DB)"
