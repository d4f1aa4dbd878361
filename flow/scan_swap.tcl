# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 920 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each plain rising-edge flop by the scan flop of the same size and
# flavour under the same name. Both have only QN, so the function is kept.
# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "[$master getName] has no scan twin"
  }

  # note the connections, then rebuild the instance
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
