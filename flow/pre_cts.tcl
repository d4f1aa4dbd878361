# SRAM clock offset, ahead of the tree

# The SRAM clock pins arrive ahead of the registers around them (Block plan,
# Clocks): this meets the macros' 50 ps input hold with few buffers and gives
# the read path as much again. The tree builds the negative latency as skew
# and then removes it from the constraints.
set sram_clock_pins {}
foreach pattern $::env(SRAM_MASTERS) {
  foreach inst [get_cells -hierarchical -filter "ref_name == $pattern"] {
    lappend sram_clock_pins [get_pins -of_objects $inst -filter "name == clk"]
  }
}
if {[llength $sram_clock_pins] != $::env(SRAM_COUNT)} {
  utl::error FLW 950 "found [llength $sram_clock_pins] SRAM clock pins, not $::env(SRAM_COUNT)"
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clock_pins
puts "pre-cts: [llength $sram_clock_pins] SRAM clock pins $::env(SRAM_CLOCK_LEAD) ps ahead"
