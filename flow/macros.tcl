# Macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keepout $::env(MACRO_KEEPOUT)
set edge_gap $::env(MACRO_EDGE_GAP)
set row_cuts {}

# Return the instances of a master whose names match a hierarchy pattern, in the
# order of the indexes in their names, so that bank 5 follows bank 4.
proc find_macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    set key [lmap index [regexp -all -inline {\d+} [$inst getName]] { format %06d $index }]
    lappend found [list [join $key .] [$inst getName] $inst]
  }
  lmap entry [lsort -dictionary -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 910 "found [llength $insts] $what, expected $count"
  }
}

# Place a macro with its lower left corner at x y, below the ceiling, and put a
# keep-out on its pin side. The kit's SRAMs have all pins on the west edge,
# which MY turns to the east.
proc place_with_keepout {inst x y orientation {ceiling ""}} {
  global dbu keepout
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # place_macro puts the pins on tracks and may round up past the ceiling
  global core_y1
  if {$ceiling eq ""} {
    set ceiling $core_y1
  }
  for {set lower 1} {[[$inst getBBox] yMax] > round($ceiling * $dbu)} {incr lower} {
    if {$lower > 4} {
      utl::error FLW 912 "[$inst getName] does not fit below $ceiling um"
    }
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$orientation eq "MY"} {
    set left [expr {$x + $width}]
  } else {
    set left [expr {$x - $keepout}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($left + $keepout) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]

  # Keep the rows, and with them the M1 and M2 rails, short of the pinless
  # side too. Rails that reach the macro's edge break the end-of-line rules
  # against its obstructions.
  global edge_gap row_cuts
  if {$orientation eq "MY"} {
    set gap_left [expr {$x - $edge_gap}]
  } else {
    set gap_left [expr {$x + $width}]
  }
  lappend row_cuts [list \
    [expr {round($gap_left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($gap_left + $edge_gap) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
  puts [format "macro %-52s %-2s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# find the reassembly banks and the context and link macros
set banks [find_macros_of fakeram_256x128 $::env(BANK_PATTERN)]
expect_count $banks 16 "reassembly banks"
set read_context [find_macros_of fakeram_256x64 $::env(READ_CONTEXT_PATTERN)]
expect_count $read_context 2 "read context macros"
set write_context [find_macros_of fakeram7_256x34 $::env(WRITE_CONTEXT_PATTERN)]
expect_count $write_context 2 "write context macros"
set links [concat \
  [find_macros_of fakeram7_256x32 $::env(READ_CONTEXT_PATTERN)] \
  [find_macros_of fakeram7_256x32 $::env(WRITE_CONTEXT_PATTERN)]]
expect_count $links 2 "order link macros"

# bank columns: each group has two columns whose pins face its channel, and
# neighbouring groups abut on their pinless sides
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(BANK_CHANNEL_WIDTH)
set group_width [expr {2 * $bank_width + $channel}]
set columns_width [expr {4 * $group_width}]
set east_band [expr {$::env(EAST_BAND_SHARE) * ($core_x1 - $core_x0 - $columns_width)}]
set columns_x0 [expr {$core_x1 - $east_band - $columns_width}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0

# four slices of one beat per group: north pair, then south pair
set index 0
foreach inst $banks {
  set group [expr {$index / 4}]
  set slice [expr {$index % 4}]
  set left [expr {$columns_x0 + $group * $group_width}]
  set y [expr {$slice < 2 ? $north_y : $south_y}]
  if {$slice % 2 == 0} {
    place_with_keepout $inst $left $y MY
  } else {
    place_with_keepout $inst [expr {$left + $bank_width + $channel}] $y R0
  }
  incr index
}

# context block at the north edge of the west band, one bank tall: the read
# context pair above, the write context and link pairs below, each pair
# abutting on its pinless sides
set context_width [expr {[[[lindex $read_context 0] getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[[lindex $read_context 0] getMaster] getHeight] / double($dbu)}]
set write_width [expr {[[[lindex $write_context 0] getMaster] getWidth] / double($dbu)}]
set link_width [expr {[[[lindex $links 0] getMaster] getWidth] / double($dbu)}]
set lower_width [expr {2 * $write_width + 2 * $keepout + 2 * $link_width}]
set block_right [expr {$columns_x0 - 2 * $keepout}]
set upper_x [expr {$block_right - 2 * $context_width}]
set lower_x [expr {$block_right - $lower_width}]
if {$lower_x - $keepout < $core_x0} {
  utl::error FLW 911 "the west band is too narrow for the context macros"
}
set upper_y [expr {$core_y1 - $context_height}]
place_with_keepout [lindex $read_context 0] $upper_x $upper_y R0
place_with_keepout [lindex $read_context 1] [expr {$upper_x + $context_width}] $upper_y MY
# The lower pairs stand a gap below the read context pair. Stacked flush, the
# M4 wires into the lowest pins of the upper macros, 60 nm above their edge,
# broke the spacing to the lower macros' obstructions (runs 15 and 16, two
# router markers). Rows are taken out of the gap.
set stack_gap $::env(CONTEXT_STACK_GAP)
set upper_bottom [expr {min([[[lindex $read_context 0] getBBox] yMin], [[[lindex $read_context 1] getBBox] yMin]) / double($dbu)}]
set ceiling [expr {$upper_bottom - $stack_gap}]
set lower_y [expr {$ceiling - $context_height}]
odb::dbBlockage_create $block \
  [expr {round(($lower_x - $keepout) * $dbu)}] [expr {round($ceiling * $dbu)}] \
  [expr {round(($upper_x + 2 * $context_width + $keepout) * $dbu)}] [expr {round($upper_bottom * $dbu)}]
place_with_keepout [lindex $write_context 0] $lower_x $lower_y R0 $ceiling
place_with_keepout [lindex $write_context 1] [expr {$lower_x + $write_width}] $lower_y MY $ceiling
set link_x [expr {$lower_x + 2 * $write_width + 2 * $keepout}]
place_with_keepout [lindex $links 0] $link_x $lower_y R0 $ceiling
place_with_keepout [lindex $links 1] [expr {$link_x + $link_width}] $lower_y MY $ceiling

# Take the rows out of each keep-out and pinless-side gap, so that the end
# caps that tapcell puts at row ends stand outside them.
set cuts $row_cuts
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach cut $cuts {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] >= $cut_y1 || [$span yMax] <= $cut_y0} continue
    if {[$span xMin] >= $cut_x1 || [$span xMax] <= $cut_x0} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$span xMin]
    set x1 [$span xMax]
    set y [$span yMin]
    odb::dbRow_destroy $row
    set left [expr {($cut_x0 - $x0) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $step
    }
    set start [expr {$x0 + (($cut_x1 - $x0 + $step - 1) / $step) * $step}]
    set right [expr {($x1 - $start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $step
    }
  }
}

# fix them for the rest of the flow
foreach inst [concat $banks $read_context $write_context $links] {
  $inst setPlacementStatus FIRM
}
