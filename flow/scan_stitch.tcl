# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the port name at the root of a clock net, through clock gates,
# buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set pin [$net getFirstOutput]
    if {$pin eq "NULL"} {
      return ""
    }
    set driver [$pin getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the net on a flop's output, made if the flop drives nothing yet.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# group the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 930 "scan flop [$inst getName] has no clock port at the root of its clock"
  }
  dict lappend domains $root $inst
}
set total [tcl::mathop::+ {*}[lmap {root insts} $domains { llength $insts }]]

# share the chains out by flop count, at least one for each clock
set chains $::env(SCAN_CHAINS)
set shares [dict create]
set given 0
foreach root [dict keys $domains] {
  set count [expr {max(1, int(double([llength [dict get $domains $root]]) * $chains / $total))}]
  dict set shares $root $count
  incr given $count
}
set largest [lindex [lsort -decreasing -integer -index 1 [lmap {root insts} $domains { list $root [llength $insts] }]] 0 0]
dict incr shares $largest [expr {$chains - $given}]

# Order each clock's flops along bands that run east and west in turn, then cut
# the line into chains of equal length, so that each chain stays in one area.
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set chain 0
set record [open $::env(SCAN_CHAIN_FILE) w]
foreach root [lsort [dict keys $domains]] {
  set ordered {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
  set count [dict get $shares $root]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {![llength $members]} {
      utl::error FLW 931 "clock $root has too few flops for $count chains"
    }

    # scan_in to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    [[lindex $members 0] findITerm SI] connect $in_net

    # each flop to the next
    for {set i 1} {$i < [llength $members]} {incr i} {
      set previous [lindex $members [expr {$i - 1}]]
      [[lindex $members $i] findITerm SI] connect [output_net $previous]
    }

    # The last flop drives scan_out through a buffer, which replaces the tie
    # cell that held the port low until now.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set tie [$pin getInst]
        $pin disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $last]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts $record "$chain\t$root\t[llength $members]\t[join [lmap inst $members { $inst getName }] { }]"
    incr chain
  }
}
close $record
puts "scan: $chain chains over $total flops, [join [lmap {root count} $shares { format {%s %d} $root $count }] {, }]"
