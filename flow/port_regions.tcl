# Port registers at their edges


# Return the flops that a net reaches through buffers and inverters, forward
# from an input or backward from an output.
proc port_flops {net direction} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        set output [$pin isOutputSignal]
        if {($direction eq "in") == $output} continue
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Gather the registers behind the ports of one edge into a region along it,
# which other cells may share.
proc edge_region {name patterns x0 x1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set members [dict create]
  foreach port [$block getBTerms] {
    if {![llength [lmap pattern $patterns { if {[string match $pattern [$port getName]]} { set pattern } else continue }]]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
    foreach inst [port_flops $net $direction] {
      dict set members $inst 1
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts "regions: [dict size $members] registers of [join $patterns {, }] kept within [expr {double($x1 - $x0) / [$block getDbUnitsPerMicron]}] um of the $name edge"
}

set core [[ord::get_db_block] getCoreArea]
set band [expr {round($::env(PORT_BAND_WIDTH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
edge_region west {s_axi_*} [$core xMin] [expr {[$core xMin] + $band}]
edge_region east {tx_* rx_*} [expr {[$core xMax] - $band}] [$core xMax]
