# Buffers at output ports

# Put a buffer behind every output whose driver is logic. tx_valid came out of
# placement driven by an inverter, which the repair after the tree merged into
# an AND2 (run 19). This runs after that repair: buffered before it, the same
# placement took the repair down another road, with twice the hold buffers
# (18,385 against 9,039, run 20). The later repairs kept the buffer (run 20).
set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && ![regexp {^(BUF|HB|TIE)} [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr added
  puts "output port buffers: [$port getName]"
}
puts "output port buffers: $added added"
