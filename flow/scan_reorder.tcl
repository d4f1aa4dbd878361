# Scan chain order by clock leaf

# Each chain keeps its flops, but they are strung again once the clock tree is
# built: flops under one leaf of the tree first, leaves in a nearest-neighbour
# walk. Neighbours in a chain then share most of their clock path, and the
# short QN to SI paths need far fewer hold buffers than the first order by
# location gave.

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the items of a list of {x y item}, in a nearest-neighbour walk from the start point.
proc reorder_walk {points start} {
  set walked {}
  set here $start
  while {[llength $points]} {
    set best 0
    set best_distance [reorder_distance $here [lindex $points 0]]
    for {set i 1} {$i < [llength $points]} {incr i} {
      set distance [reorder_distance $here [lindex $points $i]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set point [lindex $points $best]
    lappend walked [lindex $point 2]
    set here $point
    set points [lreplace $points $best $best]
  }
  return $walked
}

proc reorder_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

proc reorder_chains {chain_file order_file} {
  set block [ord::get_db_block]
  set source [open $chain_file]
  set lines [split [string trimright [read $source]] "\n"]
  close $source

  set written {}
  set removed 0
  foreach line $lines {
    lassign [split $line "\t"] chain root count names
    set insts {}
    foreach name [split $names " "] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 950 "scan flop $name of chain $chain is not in the design"
      }
      lappend insts $inst
    }
    if {[llength $insts] != $count} {
      utl::error FLW 951 "chain $chain lists [llength $insts] flops, expected $count"
    }

    # group the flops by the net on their clock pin
    set leaves [dict create]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }

    # walk the leaves from the first flop's, then the flops of each leaf
    set centres {}
    dict for {leaf points} $leaves {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      lappend centres [list $cx $cy $leaf]
    }
    set start [lrange [lindex [dict get $leaves [[[[lindex $insts 0] findITerm CLK] getNet] getName]] 0] 0 1]
    set ordered {}
    set here $start
    foreach leaf [reorder_walk $centres $start] {
      set walked [reorder_walk [dict get $leaves $leaf] $here]
      lappend ordered {*}$walked
      set here [[lindex $walked end] getLocation]
    }

    # take each SI off its old driver and string the chain again
    set in_net [[[lindex $insts 0] findITerm SI] getNet]

    # Find the pin that takes the last flop's output towards scan_out: the
    # port itself, or the first of the buffers and inverters that placement
    # left before it and that drive nothing else. A buffer that also drives
    # functional loads stays on the old flop, so its loads keep their value.
    set tail_pin [$block findBTerm "scan_out\[$chain\]"]
    set tail_net [$tail_pin getNet]
    while {1} {
      set driver [$tail_net getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 952 "scan_out\[$chain\] has no driver"
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match SDFH* $cell]} break
      if {![regexp {^(BUF|HB|INV)} $cell]} {
        utl::error FLW 953 "scan_out\[$chain\] is driven through $cell"
      }
      if {[llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] != 2} break
      set tail_pin [[$driver getInst] findITerm A]
      set tail_net [$tail_pin getNet]
    }
    set old_nets {}
    foreach inst $insts {
      set pin [$inst findITerm SI]
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
    [[lindex $ordered 0] findITerm SI] connect $in_net
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      [[lindex $ordered $i] findITerm SI] connect [reorder_output_net $block [lindex $ordered [expr {$i - 1}]]]
    }
    $tail_pin disconnect
    $tail_pin connect [reorder_output_net $block [lindex $ordered end]]

    # remove buffers that placement had put on the old scan connections and that now drive nothing
    set nets $old_nets
    while {[llength $nets]} {
      set next {}
      foreach net [lsort -unique $nets] {
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          } else {
            incr loads
          }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
        lappend next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
      set nets $next
    }

    lappend written "$chain\t$root\t[llength $ordered]\t[join [lmap inst $ordered { $inst getName }] { }]"
    puts "scan reorder: chain $chain, [llength $ordered] flops under [dict size $leaves] clock leaves"
  }

  set record [open $order_file w]
  puts $record [join $written "\n"]
  close $record
  puts "scan reorder: [llength $written] chains strung again, $removed unused scan buffers removed"
}

# The chains from placement are read and left as they are; the new order goes
# to a file of its own. Written over its input, as before, a second run of the
# tree stage on one placement started from the first run's order (runs 20, 21).
reorder_chains $::env(SCAN_CHAIN_FILE) $::env(SCAN_ORDER_FILE)
