# Macros of the base

# The floorplan DEF places every macro where the base has it. Check that each
# is there and fixed, so that the macro placer that follows leaves them.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 977 "macro [$inst getName] is [$inst getPlacementStatus], not placed by the floorplan DEF"
  }
  incr placed
}
if {$placed != $::env(SRAM_COUNT)} {
  utl::error FLW 978 "found $placed placed macros, not $::env(SRAM_COUNT)"
}
puts "macros: $placed at the base's places, with [llength [[ord::get_db_block] getBlockages]] keep-outs and gaps"
