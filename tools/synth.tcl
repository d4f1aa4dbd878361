# Synthesis of rls_initiator

lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# read LVT first, so that it sets the units and leads; SLVT only where timing needs it
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# the SRAM views come last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

# give the estimate the kit's wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# bar the flop without a scan twin, the scan flops themselves and the cells the router finds hard to reach
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $threads

# keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rls_initiator {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/worst_ends.rpt
report_checks -path_count 5 > $out_dir/worst_paths.rpt
report_worst_slack -max > $out_dir/slack.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/rls_initiator.v
