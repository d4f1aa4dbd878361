# Screens at the bank channels' south ends

# The read data pins of both bottom bank macros face each channel's closed
# south end. Keep the global placer out of each such channel between the
# macros' keep-outs, up to CHANNEL_SCREEN_TOP microns above the die's edge,
# so that the pin escapes and the wires that leave the channel keep their
# tracks. The screens are soft, and flow/channel_screens_off.tcl takes them
# off after the global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set top [expr {round($::env(CHANNEL_SCREEN_TOP) * $dbu)}]

# collect the pin sides of the bank macros on the core's south edge
set west_sides {}
set east_sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} continue
  if {[$inst getOrient] eq "MY"} {
    lappend west_sides [expr {[$box xMax] + $keepout}]
  } else {
    lappend east_sides [expr {[$box xMin] - $keepout}]
  }
}

# put a screen from each west pin side to the next east one
set ::channel_screens {}
foreach x0 [lsort -integer $west_sides] {
  set x1 [lindex [lsort -integer [lmap x $east_sides { if {$x > $x0} { set x } else continue }]] 0]
  if {$x1 eq ""} continue
  set screen [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $top]
  $screen setSoft
  lappend ::channel_screens $screen
  puts [format "screens: x %.2f to %.2f um, y %.2f to %.2f um" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double([$core yMin]) / $dbu}] [expr {double($top) / $dbu}]]
}
if {[llength $::channel_screens] != $::env(CHANNEL_SCREEN_COUNT)} {
  utl::error FLW 981 "found [llength $::channel_screens] bank channels on the south edge, not $::env(CHANNEL_SCREEN_COUNT)"
}
