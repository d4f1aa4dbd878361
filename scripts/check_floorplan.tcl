# Floorplan and scan check on a placed DEF

set failures 0
set shown [dict create]
proc pass {text} {
  puts "PASS $text"
}

# Print a failure; of failures of one kind, the first ten.
proc fail {text {kind ""}} {
  global failures shown
  incr failures
  if {$kind eq ""} {
    set kind $text
  }
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "FAIL $text"
  } elseif {[dict get $shown $kind] == 11} {
    puts "FAIL ... further failures of this kind are counted, not shown"
  }
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# Count every object query of the constraints that finds nothing.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_real_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_real_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

# read the design as the flow sees it, at the slow corner
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
read_def [setting CHECK_DEF]
puts "check: [setting CHECK_DEF]"
read_sdc [setting SDC_FILE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# constraints: every query matches, every endpoint is constrained
if {[llength $::unmatched]} {
  foreach query $::unmatched {
    fail "constraint matches nothing: $query"
  }
} else {
  pass "every object query of the constraints matches"
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
if {[string match "*nconstrained*" $report]} {
  fail "unconstrained endpoints:\n$report"
} else {
  pass "no unconstrained endpoint"
}

# macros: upright, placed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is not upright ([$inst getOrient])"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr macro_faults
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro $name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {!$macro_faults} {
  pass "[llength $macros] macros upright, fixed, inside the core and apart"
}

# the side of a macro that carries its signal pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [$pin getBBox]
    foreach {side distance} [list \
      west [expr {[$shape xMin] - [$box xMin]}] east [expr {[$box xMax] - [$shape xMax]}] \
      south [expr {[$shape yMin] - [$box yMin]}] north [expr {[$box yMax] - [$shape yMax]}]] {
      if {$distance == 0} {
        dict incr sides $side
      }
    }
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  return [lindex [dict keys $sides] 0]
}

# keep-outs: each touches exactly one macro, on its pin side
set keepout_faults 0
set keepout_area 0
set covered {}
set stack_gaps 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY]}]
  set touched {}
  foreach inst $macros {
    set them [$inst getBBox]
    set beside_y [expr {[$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]}]
    set beside_x [expr {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]}]
    set along_y [expr {[$box yMin] == [$them yMin] && [$box yMax] == [$them yMax]}]
    set along_x [expr {[$box xMin] == [$them xMin] && [$box xMax] == [$them xMax]}]
    if {$along_y && [$box xMax] == [$them xMin]} { lappend touched $inst west }
    if {$along_y && [$box xMin] == [$them xMax]} { lappend touched $inst east }
    if {$along_x && [$box yMax] == [$them yMin]} { lappend touched $inst south }
    if {$along_x && [$box yMin] == [$them yMax]} { lappend touched $inst north }
    if {$beside_x && $beside_y} {
      fail "a keep-out lies over macro [$inst getName]"
      incr keepout_faults
    }
  }
  # the gap between the stacked context rows: from the top edge of macros
  # below to the bottom edge of macros above, over no macro
  set below 0
  set above 0
  foreach inst $macros {
    set them [$inst getBBox]
    set beside_x [expr {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]}]
    if {$beside_x && [$box yMin] == [$them yMax]} { incr below }
    if {$beside_x && [$box yMax] == [$them yMin]} { incr above }
  }
  if {[llength $touched] == 0 && $below > 0 && $above > 0} {
    incr stack_gaps
    continue
  }
  if {[llength $touched] != 2} {
    fail [format "keep-out at %.2f %.2f lines the sides of %d macros" [um [$box xMin]] [um [$box yMin]] [expr {[llength $touched] / 2}]] keepout
    incr keepout_faults
    continue
  }
  lassign $touched inst side
  if {$side ne [pin_side $inst]} {
    fail "keep-out on the $side side of [$inst getName], whose pins face [pin_side $inst]"
    incr keepout_faults
  }
  lappend covered $inst
}
foreach inst $macros {
  if {[$inst getHalo] ne "NULL"} {
    fail "macro [$inst getName] has a halo on every side"
    incr keepout_faults
  }
  if {$inst ni $covered} {
    fail "macro [$inst getName] has no keep-out on its pin side"
    incr keepout_faults
  }
}
if {!$keepout_faults} {
  pass "[expr {[llength [$block getBlockages]] - $stack_gaps}] keep-outs, each on the pin side of one macro, and $stack_gaps gap between stacked macro rows"
}

# utilization by the free-area rule
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set free [expr {($core_area - $macro_area - $keepout_area) / $dbu / $dbu}]
set scan_area [setting OUTLINE_SCAN_AREA]
set target [setting FREE_AREA_UTILIZATION]
set share [expr {$scan_area / $free}]
set placed 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set placed [expr {$placed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set message [format "scan netlist %.1f um2 over free area %.1f um2 is %.2f%% (target %.0f%%); placed cells %.1f um2, %.2f%%" \
  $scan_area $free [expr {100 * $share}] [expr {100 * $target}] $placed [expr {100 * $placed / $free}]]

# Hold the completion-timeout revision to the limit in the base's outline,
# not to the base's target.
if {[info exists ::env(UTILIZATION_RULE)] && $::env(UTILIZATION_RULE) eq "limit"} {
  set limit [setting FREE_AREA_UTILIZATION_MAX]
  set message [format "scan netlist %.1f um2 over free area %.1f um2 is %.2f%% (limit %.0f%%); placed cells %.1f um2, %.2f%%" \
    $scan_area $free [expr {100 * $share}] [expr {100 * $limit}] $placed [expr {100 * $placed / $free}]]
  if {$share > $limit} {
    fail "utilization: $message"
  } else {
    pass "utilization: $message"
  }
} elseif {abs($share - $target) > 0.005} {
  fail "utilization: $message"
} else {
  pass "utilization: $message"
}
set message [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
if {$slvt > 0.28 * $cells} {
  fail "threshold mix: $message, above 28%"
} else {
  pass "threshold mix: $message"
}

# pins: edge by interface, horizontal layers on the side edges and vertical ones on the south edge
set die [$block getDieArea]
set pin_faults 0
set pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    s_axil_* { set edge south }
    s_axi_* { set edge west }
    tx_* - rx_* { set edge east }
    default { set edge south }
  }
  set shapes [$port getBPins]
  if {![llength $shapes]} {
    fail "pin $name is not placed"
    incr pin_faults
    continue
  }
  foreach shape $shapes {
    foreach box [$shape getBoxes] {
      set layer [$box getTechLayer]
      set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      if {[dict get $gaps $side] > 0} {
        set side "inside, nearest the [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]"
      }
      set wanted [expr {$edge eq "south" ? "VERTICAL" : "HORIZONTAL"}]
      if {$side ne $edge} {
        fail "pin $name is on the $side edge, not $edge"
        incr pin_faults
      } elseif {[$layer getDirection] ne $wanted} {
        fail "pin $name is on [$layer getName], which does not run across the $edge edge"
        incr pin_faults
      }
    }
  }
  incr pins
}
if {!$pin_faults} {
  pass "$pins signal pins on their edges (west AXI4, east flits, south configuration, clocks, resets and scan, north none)"
}

# routing layers: signals from MIN to MAX, supply pins on M9 alone
set layer_faults 0
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
  incr layer_faults
}
set lowest [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach shape [$port getBPins] {
    foreach box [$shape getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {[$port getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          fail "supply pin [$port getName] on [$layer getName]"
          incr layer_faults
        }
      } elseif {$level < $lowest || $level > $highest} {
        fail "signal pin [$port getName] on [$layer getName]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    incr layer_faults
  }
}
set supply_pins 0
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || ![llength [$port getBPins]]} {
    fail "no $name pin"
    incr layer_faults
  } else {
    incr supply_pins [llength [$port getBPins]]
  }
}
if {!$layer_faults} {
  pass "signals on M2 to M7, $supply_pins supply pins on M9"
}

# Return the port at the root of a clock net, through clock gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set pin [$net getFirstOutput]
    if {$pin eq "NULL"} {
      return ""
    }
    set driver [$pin getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the instance or port that drives the net through buffers and pairs of
# inverters, which repair puts in; empty where an odd count of inverters stands between.
proc source_of {net} {
  global source_cache
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set inverted 0
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set pin [$net getFirstOutput]
    if {$pin eq "NULL"} {
      foreach port [$net getBTerms] {
        set found "port:[$port getName]"
      }
      break
    }
    set driver [$pin getInst]
    set cell [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inverted
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      set found $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inverted % 2} {
    set found ""
  }
  set source_cache($key) $found
  return $found
}

# scan chains, as the flow recorded them and as the DEF wires them
set chain_file [setting SCAN_CHAIN_FILE]
set chain_faults 0
if {![file exists $chain_file]} {
  fail "no chain record $chain_file"
  incr chain_faults
} else {
  set in_chain [dict create]
  set by_clock [dict create]
  set chains 0
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] index clock count names
    puts "check: chain $index, $count flops"
    set members [lmap name [split $names " "] { $block findInst $name }]
    if {"NULL" in $members || [llength $members] != $count} {
      fail "chain $index names flops that the DEF lacks" names
      incr chain_faults
      continue
    }
    set previous "port:scan_in\[$index\]"
    set roots {}
    foreach inst $members {
      dict incr in_chain [$inst getName]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        fail "chain $index holds [$inst getName], which is no scan flop"
        incr chain_faults
      }
      set from [source_of [[$inst findITerm SI] getNet]]
      if {$from ne $previous} {
        fail "chain $index breaks at [$inst getName]"
        incr chain_faults
        break
      }
      set previous $inst
      dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
      set enable [source_of [[$inst findITerm SE] getNet]]
      if {$enable ne "port:scan_en"} {
        fail "scan flop [$inst getName] is not enabled by scan_en" enable
        incr chain_faults
      }
    }
    if {[dict size $roots] != 1 || [dict keys $roots] eq ""} {
      fail "chain $index has clocks [dict keys $roots]"
      incr chain_faults
    }
    dict lappend by_clock [dict keys $roots] $index
    set out [source_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$out ne [lindex $members end]} {
      fail "chain $index does not end at scan_out\[$index\]"
      incr chain_faults
    }
    incr chains
  }
  close $handle

  # every scan flop in exactly one chain, no flop of a reset synchronizer in any, one clock a chain
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {![dict exists $in_chain [$inst getName]] || [dict get $in_chain [$inst getName]] != 1} {
        fail "scan flop [$inst getName] is not in exactly one chain" unchained
        incr chain_faults
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match DFFASRHQN* $cell] && ![string match ICG* $cell]} {
      fail "flop [$inst getName] ($cell) is not scanned" unscanned
      incr chain_faults
    }
  }
  if {$chains != [setting SCAN_CHAINS]} {
    fail "$chains chains, not [setting SCAN_CHAINS]"
    incr chain_faults
  }
  if {!$chain_faults} {
    set clocks [join [lmap {clock list} $by_clock { format "%s %d" $clock [llength $list] }] ", "]
    pass "$chains chains over [dict size $in_chain] scan flops, one clock each ($clocks)"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
