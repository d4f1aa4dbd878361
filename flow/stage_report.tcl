# Stage report: timing, area, band densities and M6 use over the banks

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
if {$stage eq "grt"} {
  load_design $::env(STAGE_DB) 4_cts.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$stage in {route final}} {
  load_design $::env(STAGE_DB) 5_route.sdc
  # The extraction reaches the timer through a SPEF file, as sign-off reads
  # it, and the constraints are read after the wires, since the port budgets
  # count from the clock arrivals that the wires give.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/stage_report.spef
  read_spef $::env(OBJECTS_DIR)/stage_report.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  load_design $::env(STAGE_DB) 3_place.sdc
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(RECORDS)/$stage.txt w]
proc note {text} {
  global record
  puts $text
  puts $record $text
}

# timing with scan flops, clock gates, derates and uncertainty; setup is worst at SS
note "stage: $stage"
note [format "setup WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
note [format "setup TNS: %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
note [format "hold WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
note [format "hold TNS: %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(RECORDS)/${stage}_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance} \
  > $::env(RECORDS)/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(RECORDS)/${stage}_hold_ends.txt

# cells and area, flops and the SLVT share
set cells 0
set area 0.0
set slvt 0
set flops 0
set scan_flops 0
set fixed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set size [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set fixed [expr {$fixed + $size}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[$master isSequential]} { incr flops }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
note [format "cells: %d, cell area %.1f um2, %d flops of which %d scan, SLVT %.1f%% of cells" \
  $cells $area $flops $scan_flops [expr {100.0 * $slvt / $cells}]]

# band densities: west band, bank columns with their channels and corridor, east band
set columns_x0 1e12
set columns_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set columns_x0 [expr {min($columns_x0, [$box xMin])}]
  set columns_x1 [expr {max($columns_x1, [$box xMax])}]
}
set core [$block getCoreArea]
proc region_density {name x0 y0 x1 y1} {
  global block dbu
  set total [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set taken 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx <= 0 || $dy <= 0} continue
    set overlap [expr {double($dx) * $dy}]
    if {[[$inst getMaster] isBlock]} {
      set taken [expr {$taken + $overlap}]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      set used [expr {$used + $overlap}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set taken [expr {$taken + double($dx) * $dy}]
    }
  }
  note [format "density %-10s %5.1f%% of %.0f um2 free" $name [expr {100.0 * $used / ($total - $taken)}] \
    [expr {($total - $taken) / $dbu / $dbu}]]
}
region_density west [$core xMin] [$core yMin] $columns_x0 [$core yMax]
region_density columns $columns_x0 [$core yMin] $columns_x1 [$core yMax]
region_density east $columns_x1 [$core yMin] [$core xMax] [$core yMax]

# M6 wires across the bank rows, counted from the route guides at a cut in each group's channel
if {$stage eq "grt"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set pitch [$m6 getPitch]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
    if {[$inst getOrient] eq "MY"} {
      lappend cuts [expr {[$box xMax] + 1}]
    }
  }
  set cuts [lsort -unique -integer $cuts]
  set tracks 0
  dict for {y0 y1} $rows {
    incr tracks [expr {($y1 - $y0) / $pitch}]
  }
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M6"} continue
      set box [$guide getBox]
      dict for {y0 y1} $rows {
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend spans [list [$box xMin] [$box xMax]]
          break
        }
      }
    }
  }
  set worst 0
  foreach cut $cuts {
    set crossing 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr crossing
      }
    }
    set worst [expr {max($worst, $crossing)}]
    note [format "M6 across the bank rows at x %.1f um: %d guides of %d tracks" \
      [expr {double($cut) / $dbu}] $crossing $tracks]
  }
  note [format "M6 across the bank rows, worst cut: %d of %d tracks (%.0f%%)" $worst $tracks [expr {100.0 * $worst / $tracks}]]
}
close $record
