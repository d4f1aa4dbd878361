# Hand-off view check

set design $::env(DESIGN_NAME)
set dir $::env(CHECK_DIR)
set corners $::env(CHECK_CORNERS)
set parts $::env(CHECK_PARTS)
set supply_layer $::env(CHECK_SUPPLY_LAYER)
set pin_layers [lsort [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)]]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "check_views: FAULT $text"
}

proc note {text} {
  puts "check_views: $text"
}

# Each data port is timed against the clock of its interface. The resets have
# no hold check and scan_en is held at 0 in the functional mode, so scan_en gets
# no arc at all.
set interface_clocks {
  s_axil_* cfg_clk
  s_axi_* core_clk
  tx_* core_clk
  rx_* core_clk
  core_rst_n core_clk
  cfg_rst_n cfg_clk
  scan_in* {core_clk cfg_clk}
  scan_out* {core_clk cfg_clk}
}
set setup_only {core_rst_n cfg_rst_n}
set held {scan_en}

proc port_clocks {port} {
  global interface_clocks
  foreach {pattern clocks} $interface_clocks {
    if {[string match $pattern $port]} {
      return $clocks
    }
  }
  return {}
}

# read the netlist, which gives the ports that every view must have
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_verilog $dir/$design.v; link_design $design} message]} {
  fault "netlist $dir/$design.v does not read or link: $message"
  exit 1
}
set ports {}
set unloaded {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set ports $name [get_property $port direction]
  if {[get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[llength $loads] == 0} {
      lappend unloaded $name
    }
  }
}
foreach clock {core_clk cfg_clk} {
  if {![dict exists $ports $clock]} {
    fault "netlist has no clock port $clock"
  }
}
note "netlist: [dict size $ports] ports, [llength [get_cells *]] cells, [llength $unloaded] inputs without a load"

# abstract: the outline, every port on a pin layer, supply pins on the top layer, blockages
if {"lef" in $parts} {
  if {[catch {read_lef $dir/$design.lef} message]} {
    fault "abstract $dir/$design.lef does not read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fault "abstract has no macro $design"
  } else {
    if {[$master getType] ne "BLOCK"} {
      fault "abstract macro is of class [$master getType], not BLOCK"
    }
    set terms {}
    foreach term [$master getMTerms] {
      set layers {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      dict set terms [$term getName] [list [$term getSigType] $layers]
    }
    dict for {name direction} $ports {
      if {![dict exists $terms $name]} {
        fault "abstract has no pin $name"
        continue
      }
      lassign [dict get $terms $name] type layers
      if {$layers eq ""} {
        fault "abstract pin $name has no shape"
      }
      foreach layer $layers {
        if {$layer ni $pin_layers} {
          fault "abstract pin $name is on $layer, not on $pin_layers"
        }
      }
    }
    foreach {name type} {VDD POWER VSS GROUND} {
      if {![dict exists $terms $name]} {
        fault "abstract has no supply pin $name"
        continue
      }
      lassign [dict get $terms $name] found layers
      if {$found ne $type || $layers ne $supply_layer} {
        fault "abstract supply pin $name is $found on $layers, not $type on $supply_layer"
      }
    }
    foreach name [dict keys $terms] {
      if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        fault "abstract pin $name is not a port of the netlist"
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    foreach layer $pin_layers {
      if {$layer ni $blocked} {
        fault "abstract has no blockage on $layer"
      }
    }
    if {$supply_layer in $blocked} {
      fault "abstract blocks $supply_layer, where the supply pins lie"
    }
    note [format "abstract: %.3f x %.3f um, %d pins, blockages on %s" [expr {[$master getWidth] / 1000.0}] \
      [expr {[$master getHeight] / 1000.0}] [dict size $terms] $blocked]
  }
}

# Constraints of each mode, read on the netlist. The clocks and case analysis
# must be those of the mode's own constraints, every port budget must name a
# reference register of the netlist, and the driving cells must be there.
if {"sdc" in $parts} {
  foreach {mode source} $::env(CHECK_MODES) {
    set file $dir/${design}_$mode.sdc
    set handle [open $source]
    set expected [read $handle]
    close $handle
    set periods {}
    set cases {}
    foreach line [split $expected "\n"] {
      if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock] && [regexp -- {-period\s+(\S+)} $line -> period]} {
        dict set periods $clock $period
      }
      if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> value port]} {
        dict set cases $port $value
      }
    }
    if {[dict size $periods] == 0} {
      fault "constraints $mode: the mode's own constraints $source create no clock"
      continue
    }
    if {![file exists $file]} {
      fault "no constraints $file"
      continue
    }
    if {[catch {read_sdc $file} message]} {
      fault "constraints $file do not read: $message"
      continue
    }
    set clocks {}
    dict for {clock period} $periods {
      set found [get_clocks -quiet $clock]
      if {$found eq ""} {
        fault "constraints $mode have no clock $clock"
        continue
      }
      set read_period [format %g [get_property $found period]]
      lappend clocks "$clock $read_period"
      if {abs($read_period - $period) > 1e-3} {
        fault "constraints $mode: $clock has a period of $read_period, the mode's own constraints give $period"
      }
    }
    set held_ports {}
    dict for {port value} $cases {
      set found [get_ports -quiet $port]
      if {$found eq ""} {
        fault "constraints $mode: case analysis on $port, which the netlist lacks"
        continue
      }
      set case_value [sta::pin_case_logic_value [sta::get_port_pin $found]]
      lappend held_ports "$port $case_value"
      if {$case_value ne $value} {
        fault "constraints $mode: $port is held at $case_value, the mode's own constraints hold it at $value"
      }
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set drivers [regexp -all -line {^set_driving_cell } $text]
    if {$drivers == 0} {
      fault "constraints $mode have no set_driving_cell, so they are not the mode's full set"
    }
    set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    if {[llength $references] == 0} {
      fault "constraints $mode tie no budget to a reference register, so they were written before the clock tree"
    }
    set registers {}
    foreach reference $references {
      regexp {\{([^\}]+)\}} $reference -> pin
      if {[get_pins -quiet $pin] eq ""} {
        fault "constraints $mode: reference register pin $pin is not in the netlist"
      }
      lappend registers $pin
    }
    note "constraints $mode: clocks [join $clocks {, }]; case analysis [join $held_ports {, }];\
 $drivers driving cells; reference registers [join $registers {, }]"
  }
}

# parasitics: every driver with a load is annotated
if {"spef" in $parts} {
  foreach corner $corners {
    set spef $dir/${design}_$corner.spef
    if {![file exists $spef]} {
      fault "no parasitics $spef"
      continue
    }
    if {[catch {read_spef $spef} message]} {
      fault "parasitics $spef do not read: $message"
      continue
    }
    set report [exec mktemp]
    report_parasitic_annotation -report_unannotated > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $report
    set missing 0
    set unloaded_drivers 0
    foreach line $lines {
      set pin [lindex $line 0]
      if {$pin eq "" || [string match Found* $line]} continue
      if {[get_pins -quiet $pin] eq ""} {
        fault "parasitics $corner: unannotated driver $pin is not in the netlist"
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      set loads {}
      if {$net ne "" && $net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      if {[llength $loads] > 0} {
        incr missing
        if {$missing <= 5} {
          fault "parasitics $corner: driver $pin has loads but no parasitics"
        }
      } else {
        incr unloaded_drivers
      }
    }
    if {$missing > 5} {
      fault "parasitics $corner: [expr {$missing - 5}] more drivers with loads have no parasitics"
    }
    note "parasitics $corner: read, $unloaded_drivers drivers without a load have none"
  }
}

# timing models: every port, the clock tree paths, and the arcs of each interface's clock
if {"liberty" in $parts} {
  foreach corner $corners {
    set file $dir/${design}_$corner.lib
    if {![file exists $file]} {
      fault "no timing model $file"
      continue
    }
    if {[catch {read_liberty $file} message]} {
      fault "timing model $file does not read: $message"
      continue
    }
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL" || $library eq ""} {
      fault "timing model $file has no library ${design}_$corner"
      continue
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL" || $cell eq ""} {
      fault "timing model $file has no cell $design"
      continue
    }

    # pins, bus members taken one by one
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} continue
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set pins [$member name] [list [sta::liberty_port_direction $member] [sta::liberty_port_property $member is_clock]]
        }
        $members finish
      } else {
        dict set pins [$port name] [list [sta::liberty_port_direction $port] [sta::liberty_port_property $port is_clock]]
      }
    }
    $iterator finish
    # The reader fills a bus from its lowest to its highest bit, so a bit that
    # the file lacks is looked for in the text as well.
    set handle [open $file]
    set written [dict create {*}[concat {*}[lmap {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} [read $handle]] {list $name 1}]]]
    close $handle
    dict for {name direction} $ports {
      if {![dict exists $pins $name] || ![dict exists $written $name]} {
        fault "timing model $corner has no pin $name"
      } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
        fault "timing model $corner pin $name is [lindex [dict get $pins $name] 0], the netlist port $direction"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        fault "timing model $corner pin $name is not a port of the netlist"
      }
    }

    # arcs by pin: {role clock}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set to [[$arc_set to] name]
      if {[string match "*clock tree path" $role]} {
        dict lappend arcs $to [list $role {}]
      } else {
        dict lappend arcs $to [list $role [[$arc_set from] name]]
      }
    }
    foreach clock {core_clk cfg_clk} {
      if {![dict exists $pins $clock] || ![lindex [dict get $pins $clock] 1]} {
        fault "timing model $corner: $clock is not a clock pin"
      }
      foreach role {"min clock tree path" "max clock tree path"} {
        if {![dict exists $arcs $clock] || [list $role {}] ni [dict get $arcs $clock]} {
          fault "timing model $corner: $clock has no $role"
        }
      }
    }
    set timed 0
    set skipped 0
    dict for {name direction} $ports {
      if {$name in {core_clk cfg_clk} || $name in $held} continue
      if {$direction eq "input" && $name in $unloaded} {
        incr skipped
        continue
      }
      set clocks [port_clocks $name]
      if {$clocks eq ""} {
        fault "no interface clock is known for port $name"
        continue
      }
      set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
      if {$direction eq "input"} {
        set roles setup
        if {$name ni $setup_only} {
          lappend roles hold
        }
      } else {
        set roles {{Reg Clk to Q}}
      }
      foreach role $roles {
        set ok 0
        foreach clock $clocks {
          if {[list $role $clock] in $found} {
            set ok 1
          }
        }
        if {!$ok} {
          fault "timing model $corner: $name has no $role arc from [join $clocks { or }]"
        }
      }
      incr timed
    }
    note "timing model $corner: [dict size $pins] pins, $timed timed against their clock, $skipped inputs without a load"
  }
}

note "checked: $parts; corners: $corners"
if {$faults > 0} {
  note "FAIL, $faults faults"
  exit 1
}
note PASS
