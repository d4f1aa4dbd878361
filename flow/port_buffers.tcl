# Buffers at input ports

# Put a buffer on every data and reset input that still meets logic straight
# from its port. Placement buffers the ports, but cfg_rst_n, which reaches a
# single synchronizer, was found without one (run 12).
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports} continue
  set bare 0
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr added
  puts "port buffers: [$port getName]"
}
puts "port buffers: $added added"

# Keep a lone buffer behind each input from here on. The repairs after the
# tree had taken cfg_rst_n's away again (run 15).
set_opt_config -keep_port_buffers 1

# Buffer scan_en for its loads as well, although the functional constraints
# hold it constant. In shift mode seven of its pins saw 0.36 ns of slew
# against the library's 0.32 ns (run 15).
repair_design -case_ports
