# Hold padding at input ports

# Every register behind an input port misses hold at the fast corner by about
# the same amount, because the port's budget counts from the mean clock
# arrival taken early and the register's clock is taken late. The repair pads
# each register on its own, so pad each such port once, behind its input
# buffer, and let all its registers share it. The slow corner's setup slack
# from the port bounds the padding.
set pad_cell $::env(PORT_HOLD_PAD_CELL)
set aim $::env(HOLD_SLACK_MARGIN)

proc worst_from {pin kind scene} {
  set worst 1e9
  foreach end [sta::find_timing_paths -from $pin -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return $worst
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

# pad in passes, each timed on new estimates
set pads 0
set ports 0
set capped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set inserted 0
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $skip} continue
    set hold [worst_from $port min fast]
    if {$hold >= $aim} continue
    set count [expr {int(ceil(($aim - $hold) / $::env(PORT_HOLD_PAD_FAST_PS)))}]
    set room [expr {int(floor(([worst_from $port max slow] - $::env(PORT_HOLD_SETUP_RESERVE)) / $::env(PORT_HOLD_PAD_SLOW_PS)))}]
    if {$room < $count} {
      set count [expr {max($room, 0)}]
      if {$pass == 1} { incr capped }
    }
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
