# Abstract and netlist of the routed block

set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# count the instances of each master, which the GDS must hold as well
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set record [open $out/${design}_cells.txt w]
puts $record "# database: $::env(VIEW_ODB), sha256 [lindex [exec sha256sum $::env(VIEW_ODB)] 0]"
foreach master [lsort [dict keys $counts]] {
  puts $record "$master [dict get $counts $master]"
}
close $record
puts "views: [llength [$block getInsts]] instances of [dict size $counts] masters"

# check that the top layer holds the supply pins and nothing else
set supply_layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set supply_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} continue
      if {[$net getSigType] ni {POWER GROUND}} {
        error "views: [$net getName] has a special wire on $::env(VIEW_SUPPLY_LAYER)"
      }
      incr supply_straps
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $supply_layer} {
      error "views: [$net getName] is routed on $::env(VIEW_SUPPLY_LAYER)"
    }
  }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $supply_layer} {
        error "views: supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      incr supply_pins
    }
  }
}
if {$supply_straps > $supply_pins} {
  error "views: $supply_straps supply straps on $::env(VIEW_SUPPLY_LAYER), but only $supply_pins pin shapes"
}
puts "views: $supply_pins supply pin shapes on $::env(VIEW_SUPPLY_LAYER), no other metal there"

# write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out/$design.lef.full

# Open the supply layer again. It holds nothing but the supply pins, and a
# blockage there would cover the pins that the top's straps land on.
set handle [open $out/$design.lef.full]
set text [read $handle]
close $handle
set die_block "\n    LAYER $::env(VIEW_SUPPLY_LAYER) ;\n     RECT  0 0 \[^\n\]* ;"
if {[regsub -all -- $die_block $text "" text] != 1} {
  error "views: no die-wide blockage on $::env(VIEW_SUPPLY_LAYER) found in the abstract"
}
set handle [open $out/$design.lef w]
puts -nonewline $handle $text
close $handle
file delete $out/$design.lef.full

# write the netlist without taps, fillers and decaps, which have no signal pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $master
  }
}
puts "views: left out of the netlist: $physical"
write_verilog -remove_cells $physical $out/$design.v
