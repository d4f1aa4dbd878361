# Clock gate enables on the routed database

# A clock gate's clock leaves the tree above the registers it gates, about
# 150 ps before theirs, so a path into its enable has that much less time.
# Where such a path still misses setup after the repairs, the gates that serve
# only that enable may lie far from the clock gate, placed there before the
# tree showed the gate's early clock (run T4: the R head gate at the west edge,
# its enable's AND and NAND in bank group 0's channel, 90 um away). This
# stage moves the enable's own gates, those whose output drives nothing but
# the next gate of the path, next to the clock gate, routes their nets again
# and times the result. It fails if that route leaves a marker, or if the
# worst setup or hold slack is worse than before by more than 0.5 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/via_rc.tcl
set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]

proc time_design {spef} {
  global extract_args
  extract_parasitics {*}$extract_args
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
}
time_design $::env(RESULTS_DIR)/5_2_route_pre_enables.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "enables: before, setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}]]

set block [ord::get_db_block]
set moves {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end_pin [$end pin]
  set gate [get_cells -of_objects $end_pin]
  if {![regexp {^ICG} [get_property $gate ref_name]] || [get_property $end_pin lib_pin_name] ne "ENA"} continue
  set gate_inst [$block findInst [get_full_name $gate]]
  set pins [[$end path] pins]
  # from the start point to the end point
  if {[get_full_name [lindex $pins 0]] eq [get_full_name $end_pin]} {
    set pins [lreverse $pins]
  }
  # walk back from the enable over drivers whose net has no other load
  set chain {}
  for {set i [expr {[llength $pins] - 2}]} {$i > 0} {incr i -2} {
    set driver [lindex $pins $i]
    if {[get_property $driver direction] ne "output"} break
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 ||
        [llength [get_ports -quiet -of_objects $net]] != 0} break
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} [get_property $cell ref_name]]} break
    lappend chain [$block findInst [get_full_name $cell]]
  }
  if {![llength $chain]} continue
  puts [format "enables: %s misses by %.1f ps; %d gates to move: %s" [get_full_name $end_pin] \
    [expr {-1e12 * [$end slack]}] [llength $chain] [lmap inst $chain { $inst getName }]]
  lappend moves [list $gate_inst $chain]
}
proc move_gates {moves setup_before hold_before} {
  set block [ord::get_db_block]
  # Lock every other cell, put the gates on the clock gate and legalise them.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set touched {}
  foreach move $moves {
    lassign $move gate_inst chain
    lassign [$gate_inst getLocation] x y
    foreach inst $chain {
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "enables: [dict size $touched] nets to route again"
  global_route -end_incremental
  file delete $::env(REPORTS_DIR)/5_2_enables_drc.rpt
  detailed_route -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/5_2_enables_drc.rpt -verbose 1

  time_design $::env(RESULTS_DIR)/5_2_route.spef
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  puts [format "enables: after, setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_after}] [expr {1e12 * $hold_after}]]

  # the router's markers of this stage, and the slack against the stage's start
  set markers 0
  set drc $::env(REPORTS_DIR)/5_2_enables_drc.rpt
  if {![file exists $drc]} {
    error "enables: the router wrote no report $drc"
  }
  set report [open $drc]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $report
  if {$markers} {
    error "enables: the route of the moved gates left $markers markers"
  }
  # worse by more than half a picosecond, the extraction's own noise
  if {$setup_after < $setup_before - 0.5e-12 || $hold_after < $hold_before - 0.5e-12} {
    error "enables: the move made setup or hold worse"
  }
}

if {[llength $moves]} {
  move_gates $moves $setup_before $hold_before
} else {
  puts "enables: no late clock gate enable with gates of its own"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
