# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, mesh on M7 to M9 with the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A pair of M6 straps every 10.8 um takes about 7% of the M6 tracks, which are
# the only ones that cross the bank rows from east to west.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# Straps of 1.6 um on M8 and M9 need 1.0 um to their neighbours over long runs.
# M8 and M9 carry no signals, so their pairs stand every 10.8 um: at 21.6 um
# the drop on VDD was 3.71% against 3% (sign-off on run 16), worst in the
# north band, which the last M8 strap left 20 um short of the core's edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
# The pattern's last pair leaves its VDD strap 9.25 um below the core's north
# edge; only the pair's VSS strap fits above it. The top rows drew VDD through
# the M7 straps alone, and sign-off read 3.33% on VDD at a clock buffer there
# in run 22 (2.93% in run 19, where the buffers stood elsewhere). One more VDD
# strap, 2.4 um from its neighbours, stands 5.25 um below the edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 214.0 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the default arrays, which break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# North band: extra M5 and M6 pairs
# The rows of the north bank channels lie between macros and reach only one
# or two M5 pairs, and the drop peaked at their north ends (15.2 mV on VDD and
# 17.4 mV on VSS in run 26). The extra pairs start at the north bank row, so
# the grid below it, and the tracks at the south channel ends, stay as they were.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

set north_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![string match $::env(BANK_PATTERN) [$inst getName]]} continue
  set north_bottom [expr {max($north_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
puts "grid: north band from $north_bottom um"

set m5_pairs [expr {int(($core_width - 3.0 - 0.4) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps $m5_pairs

set m6_first [expr {int(ceil(($north_bottom - $core_bottom - 5.913) / 10.8))}]
set m6_pairs [expr {int(floor(($core_top - $core_bottom - 5.913 - 1.0) / 10.8)) - $m6_first + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr {5.913 + 10.8 * $m6_first}] -number_of_straps $m6_pairs

# Stop the extra M5 pairs below the north band
# pdngen ends a strap at an M5 obstruction and puts no via past it. Each extra
# pair gets one from the core's south edge up to the north band, except over
# macros, whose own straps would be cut too. flow/pdn_cleanup.tcl removes them
# after pdngen, so nothing else sees them.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set m5 [[ord::get_db_tech] findLayer M5]
set north [expr {round($north_bottom * $dbu)}]
set ::grid_stops {}
for {set pair 0} {$pair < $m5_pairs} {incr pair} {
  set left [expr {[$core xMin] + round((2.9 + 5.4 * $pair) * $dbu)}]
  set right [expr {$left + round(0.512 * $dbu)}]
  set spans {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $left && $x0 < $right} {
      lappend spans [list $y0 $y1]
    }
  }
  lappend spans [list $north $north]

  set bottom [$core yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set top [expr {min($y0, $north)}]
    if {$top > $bottom} {
      lappend ::grid_stops [odb::dbObstruction_create $block $m5 $left $bottom $right $top]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
}
puts "grid: $m5_pairs extra M5 pairs, [llength $::grid_stops] stops below the north band"

# Context macros: extra M7 pairs
# The read link SRAM gave sign-off's worst VDD drop in run 26 (15.5 mV), most
# of it in M5 to M7 above the context SRAMs. These pairs stand between the
# core's, west of the bank channels.
set context_left 1e9
set context_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![string match $::env(READ_CONTEXT_PATTERN) $name] && ![string match $::env(WRITE_CONTEXT_PATTERN) $name]} continue
  set context_left [expr {min($context_left, [[$inst getBBox] xMin] / double($dbu))}]
  set context_right [expr {max($context_right, [[$inst getBBox] xMax] / double($dbu))}]
}
set m7_first [expr {int(ceil(($context_left - $core_left - 7.4) / 10.8))}]
set m7_pairs [expr {int(floor(($context_right - $core_left - 7.4) / 10.8)) - $m7_first + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr {7.4 + 10.8 * $m7_first}] -number_of_straps $m7_pairs
puts "grid: $m7_pairs extra M7 pairs from x [format %.2f [expr {$core_left + 7.4 + 10.8 * $m7_first}]] um"

# SRAMs: M5 straps down to their M4 supply pins, joined to the M6 straps above
# The narrow SRAMs (under 10 um) draw nearly as much as the wide ones and
# get M5 pairs twice as dense.
set narrow_masters {}
set wide_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getWidth] < 10 * $dbu} {
    lappend narrow_masters [$master getName]
  } else {
    lappend wide_masters [$master getName]
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $wide_masters] -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -cells [lsort -unique $narrow_masters] -halo {0 0 0 0}
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}
