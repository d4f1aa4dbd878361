# Buffers at input ports

# Put a buffer on every data and reset input that still meets logic straight
# from its port. Placement buffers the ports, but cfg_rst_n, which reaches a
# single synchronizer, was found without one (run 12). The outputs follow the
# repair after the tree, in flow/output_buffers.tcl.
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

# Keep these buffers through the later repairs, and buffer inputs held by
# case analysis for their loads too: the tool's own commands for this stand
# in the hook that the tool's settings name.
source $::env(PORT_BUFFER_RULES_TCL)
