# Hold padding at input ports

# Every register behind an input port misses hold at the fast corner by about
# the same amount, because the port's budget counts from the mean clock
# arrival taken early and the register's clock is taken late. The repair pads
# each register on its own, so pad each such port once, behind its input
# buffer, and let all its registers share it. The slow corner's setup slack
# from the port bounds the padding.
#
# PORT_HOLD_PAD_SCOPE chooses what a port's pads drive:
#   port  the whole net behind the input buffer, with the count of the port's
#         worst hold path and the room of its worst setup path;
#   load  only the load pins that miss hold, each with its own count and
#         room, as a staircase: the first pad drives every such load, the
#         next only those that need a second pad, and so on. A load without
#         a hold miss, such as a clock gate's enable, whose clock comes from
#         the middle of the tree, stays on the port's net and keeps its setup.
set pad_cell $::env(PORT_HOLD_PAD_CELL)
set aim $::env(HOLD_SLACK_MARGIN)
set scope port
if {[info exists ::env(PORT_HOLD_PAD_SCOPE)] && $::env(PORT_HOLD_PAD_SCOPE) ne ""} {
  set scope $::env(PORT_HOLD_PAD_SCOPE)
}
if {$scope ni {port load}} {
  error "port hold pads: PORT_HOLD_PAD_SCOPE is '$scope', not port or load"
}

proc worst_from {pin kind scene} {
  set worst 1e9
  foreach end [sta::find_timing_paths -from $pin -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return $worst
}

# the worst slack of the paths through a load pin
proc worst_through {pin kind scene} {
  set worst 1e9
  foreach end [sta::find_timing_paths -through $pin -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return $worst
}

# pads needed by a port or a load: the count to reach the aim, held to the
# room that the setup reserve leaves; returns {count capped}
proc pad_count {aim hold setup} {
  set count [expr {int(ceil(($aim - $hold) / $::env(PORT_HOLD_PAD_FAST_PS)))}]
  set room [expr {int(floor(($setup - $::env(PORT_HOLD_SETUP_RESERVE)) / $::env(PORT_HOLD_PAD_SLOW_PS)))}]
  if {$room < $count} {
    return [list [expr {max($room, 0)}] 1]
  }
  return [list $count 0]
}

# the net that fans out from a port, behind its input buffer
proc fanout_net {port} {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1} {
    set inst [get_cells -of_objects $loads]
    if {[regexp {^BUF} [get_property $inst ref_name]]} {
      return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  return $net
}

# clocks, resets and the scan enable carry no hold check to pad
set skip {core_rst_n cfg_rst_n scan_en}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skip [get_full_name $source]
  }
}

proc pad_ports {skip pad_cell aim} {
  set pads 0
  set ports 0
  set capped 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set inserted 0
    foreach port [get_ports -filter "direction == input"] {
      if {[get_full_name $port] in $skip} continue
      set hold [worst_from $port min fast]
      if {$hold >= $aim} continue
      lassign [pad_count $aim $hold [worst_from $port max slow]] count short
      if {$short && $pass == 1} { incr capped }
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $pad_cell -net [fanout_net $port] \
          -buffer_name port_hold_pad -net_name port_hold_pad_net
      }
      incr inserted $count
      if {$pass == 1 && $count} { incr ports }
    }
    incr pads $inserted
    puts "port hold pads: pass $pass, $inserted pads"
    if {!$inserted} break
    estimate_parasitics -placement
  }
  puts "port hold pads: $pads pads on $ports ports, $capped ports held short by setup"
}

proc pad_loads {skip pad_cell aim} {
  # each port's load pins behind its input buffer, as found before any pad
  set loads [dict create]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    if {[worst_from $port min fast] >= $aim} continue
    set net [fanout_net $port]
    dict set loads $name [get_pins -of_objects $net -filter "direction == input"]
  }
  set pads 0
  set padded_loads 0
  set capped 0
  set free 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set inserted 0
    dict for {name pins} $loads {
      # the loads that miss hold, grouped by the net that now drives them
      set groups [dict create]
      foreach pin $pins {
        set hold [worst_through $pin min fast]
        if {$hold >= $aim} {
          if {$pass == 1} { incr free }
          continue
        }
        lassign [pad_count $aim $hold [worst_through $pin max slow]] count short
        if {$short && $pass == 1} { incr capped }
        if {!$count} continue
        if {$pass == 1} { incr padded_loads }
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $count]
      }
      # a staircase of pads on each such net
      dict for {net members} $groups {
        set most [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
        for {set stage 1} {$stage <= $most} {incr stage} {
          set driven [lmap member $members {
            if {[lindex $member 1] < $stage} continue
            lindex $member 0
          }]
          insert_buffer -buffer_cell $pad_cell -load_pins $driven \
            -buffer_name port_hold_pad -net_name port_hold_pad_net
          incr inserted
        }
      }
    }
    incr pads $inserted
    puts "port hold pads: pass $pass, $inserted pads"
    if {!$inserted} break
    estimate_parasitics -placement
  }
  puts "port hold pads: $pads pads on $padded_loads loads of [dict size $loads] ports,\
    $free loads left unpadded with no hold miss, $capped loads held short by setup"
}

# Hooks are sourced inside a procedure, so the settings go as arguments.
if {$scope eq "port"} {
  pad_ports $skip $pad_cell $aim
} else {
  pad_loads $skip $pad_cell $aim
}
