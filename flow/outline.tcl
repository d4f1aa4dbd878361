# Outline from the synthesized area

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# add up cells, macros and the keep-outs on the macros' pin sides
set keepout $::env(MACRO_KEEPOUT)
set cell_area 0.0
set scan_extra 0.0
set flops 0
set macro_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set keepout_area [expr {$keepout_area + $keepout * [$master getHeight] / double($dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]

  # count each flop at the size of its scan twin
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "[$master getName] has no scan twin in the loaded LEFs"
    }
    set scan_extra [expr {$scan_extra + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
set scan_area [expr {$cell_area + $scan_extra}]

# size the core so that the scan netlist fills the target share of the free area
set target $::env(FREE_AREA_UTILIZATION)
set core_area [expr {$scan_area / $target + $macro_area + $keepout_area}]
set bank_height 84.0
set height [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]

# The aspect comes first. A short outline grows to the least corridor between
# the bank rows; a tall one widens the corridor, which then takes logic too.
set least [expr {2 * $bank_height + $::env(CORRIDOR_MIN)}]
set height [expr {max($height, $least)}]
set width [expr {$core_area / $height}]
if {$height - 2 * $bank_height > $::env(CORRIDOR_MAX)} {
  utl::warn FLW 903 [format "corridor %.1f um is wider than %s um" [expr {$height - 2 * $bank_height}] $::env(CORRIDOR_MAX)]
}

# snap to rows and sites, rounding up
set row 0.270
set site 0.054
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($width / $site) * $site}]
set margin $::env(CORE_MARGIN)
set aspect [expr {$width / $height}]
if {$aspect < $::env(OUTLINE_ASPECT_MIN)} {
  utl::warn FLW 902 [format "aspect %.2f is below %s" $aspect $::env(OUTLINE_ASPECT_MIN)]
}

# Once the RTL is frozen, the outline stays as it was derived then, and this
# netlist must fit it within the revision's limit.
if {[info exists ::env(FROZEN_CORE_SIZE)] && $::env(FROZEN_CORE_SIZE) ne ""} {
  lassign $::env(FROZEN_CORE_SIZE) width height
  set aspect [expr {$width / $height}]
}

set free [expr {$width * $height - $macro_area - $keepout_area}]
puts [format "outline: %d cells, %d flops, cell area %.1f um2, with scan flops %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $scan_area]
puts [format "outline: macros %.1f um2, keep-outs %.1f um2" $macro_area $keepout_area]
puts [format "outline: core %.3f x %.3f um (aspect %.2f, corridor %.2f um), free area %.1f um2, utilization %.2f%%" \
  $width $height $aspect [expr {$height - 2 * $bank_height}] $free [expr {100.0 * $scan_area / $free}]]

set limit $::env(FREE_AREA_UTILIZATION_MAX)
if {$scan_area / $free > $limit} {
  utl::error FLW 904 [format "utilization %.2f%% is above %.0f%% in the frozen outline" \
    [expr {100.0 * $scan_area / $free}] [expr {100.0 * $limit}]]
}

# write the outline for make
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
puts $out [format "export OUTLINE_SCAN_AREA = %.3f" $scan_area]
puts $out [format "export OUTLINE_FLOPS = %d" $flops]
close $out
