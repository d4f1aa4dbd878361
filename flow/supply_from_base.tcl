# Power grid of the base

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables floorplan
load_design 2_3_floorplan_tapcell.odb 2_1_floorplan.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# connect the cells' supply pins as the base's grid script does
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Rebuild each supply net's pins and special wiring from the base's record.
# The grid is taken shape by shape, not built again, so that the revision
# has the base's straps, vias and M9 pins exactly.
proc layer {name} {
  set found [[ord::get_db_tech] findLayer $name]
  if {$found eq "NULL"} {
    utl::error FLW 971 "no layer $name for the base's supply"
  }
  return $found
}
set source [open $::env(BASE_SUPPLY_FILE)]
set counts [dict create]
while {[gets $source line] >= 0} {
  set fields [lassign $line kind name]
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      if {[llength [$net getSWires]]} {
        utl::error FLW 972 "supply net $name already has special wiring"
      }
      $net setSpecial
      $net setSigType [lindex $fields 0]
    }
    port {
      lassign $fields port_name io_type
      set port [odb::dbBTerm_create $net $port_name]
      $port setIoType $io_type
      $port setSigType [$net getSigType]
      $port setSpecial
    }
    pin {
      set pin [odb::dbBPin_create $port]
      $pin setPlacementStatus [lindex $fields 1]
    }
    pinbox {
      lassign $fields layer_name x0 y0 x1 y1
      odb::dbBox_create $pin [layer $layer_name] $x0 $y0 $x1 $y1
    }
    swire {
      set swire [odb::dbSWire_create $net [lindex $fields 0]]
    }
    wire {
      lassign $fields layer_name x0 y0 x1 y1 shape direction
      odb::dbSBox_create $swire [layer $layer_name] $x0 $y0 $x1 $y1 $shape $direction
    }
    blockvia {
      lassign $fields via_name x y shape
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        utl::error FLW 973 "no via $via_name in the floorplan for the base's supply"
      }
      odb::dbSBox_create $swire $via $x $y $shape
    }
    techvia {
      lassign $fields via_name x y shape
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        utl::error FLW 974 "no technology via $via_name for the base's supply"
      }
      odb::dbSBox_create $swire $via $x $y $shape
    }
    default {
      utl::error FLW 975 "unknown line in $::env(BASE_SUPPLY_FILE): $line"
    }
  }
  dict incr counts $kind
}
close $source
puts "supply from the base: [join [lmap {kind count} $counts { format {%s %d} $kind $count }] {, }]"

report_design_area
orfs_write_db $::env(RESULTS_DIR)/2_4_floorplan_pdn.odb
