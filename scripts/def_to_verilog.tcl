# Verilog netlist of a placed or routed DEF

set lef_dir $::env(PLATFORM_LEF_DIR)
set def_file $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)

# read the technology, the cells of every threshold flavour and the macros
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $::env(SRAM_MASTERS) {
  read_lef $lef_dir/$macro.lef
}

read_def $def_file

set instances [llength [[ord::get_db_block] getInsts]]
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: $instances instances from $def_file written to $netlist"
