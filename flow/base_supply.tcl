# Supply record of the base's final database

read_db $::env(BASE_FINAL_ODB)
set block [ord::get_db_block]
set record [open $::env(BASE_SUPPLY_FILE) w]

# record every supply net with its pins and special wiring, shape by shape
set nets 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts $record [list net $name [$net getSigType]]
  foreach port [$net getBTerms] {
    puts $record [list port $name [$port getName] [$port getIoType]]
    foreach pin [$port getBPins] {
      puts $record [list pin $name [$port getName] [$pin getPlacementStatus]]
      foreach box [$pin getBoxes] {
        puts $record [list pinbox $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    puts $record [list swire $name [$swire getWireType]]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {[$box getBlockVia] ne "NULL"} {
          puts $record [list blockvia $name [[$box getBlockVia] getName] $x $y [$box getWireShapeType]]
        } else {
          puts $record [list techvia $name [[$box getTechVia] getName] $x $y [$box getWireShapeType]]
        }
      } else {
        puts $record [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType] [$box getDirection]]
      }
      incr shapes
    }
  }
  incr nets
}
close $record
if {$nets != 2 || $shapes == 0} {
  utl::error FLW 970 "found $nets supply nets with $shapes shapes in $::env(BASE_FINAL_ODB)"
}
puts "supply: $nets nets, $shapes shapes of the base's grid recorded in $::env(BASE_SUPPLY_FILE)"
