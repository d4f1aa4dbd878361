# Clock insertion and skew report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
switch $::env(STAGE_PARASITICS) {
  extracted {
    # The extraction reaches the timer through a SPEF file, as sign-off reads it.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/clock_report.spef
    read_spef $::env(OBJECTS_DIR)/clock_report.spef
  }
  grt { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
set corner $::env(REPORT_CORNER)
file mkdir $::env(RECORDS)
set record [open $::env(RECORDS)/clocks_$::env(STAGE)_$corner.txt w]
proc note {text} {
  global record
  puts $text
  puts $record $text
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean
}

# latency of every register clock pin, midway between early and late
set latency [dict create]
set names [dict create]
foreach clock {core_clk cfg_clk} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    utl::error FLW 940 "no clock arrivals for $clock at corner $corner"
  }
  dict set latency $clock [dict get $found $corner]
  dict for {pin time} [dict get $found $corner] {
    dict set names $clock [get_full_name $pin] $time
  }
}

# insertion and skew per clock
note "clock latency at the $corner corner, ps: registers, earliest, latest, mean, skew"
set means [dict create]
foreach clock {core_clk cfg_clk} {
  lassign [stats [dict values [dict get $latency $clock]]] count early late mean
  dict set means $clock $mean
  note [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count [expr {$early}] \
    [expr {$late}] [expr {$mean}] [expr {($late - $early)}]]
}
note [format "cfg_clk mean less core_clk mean: %.1f ps" \
  [expr {([dict get $means cfg_clk] - [dict get $means core_clk])}]]

# registers behind the ports of each interface, against their clock's mean
note "port registers, ps from the clock's mean: registers, earliest, latest, mean"
foreach {interface clock patterns} {
  axi4 core_clk {s_axi_*}
  flits core_clk {tx_* rx_*}
  axi4_lite cfg_clk {s_axil_*}
} {
  set pins {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern -filter "direction == input"] {
      foreach end [get_fanout -from $port -endpoints_only -only_cells] {
        if {[get_full_name $end] eq ""} continue
        foreach pin [get_pins -of_objects $end -filter "is_register_clock == 1"] {
          lappend pins [get_full_name $pin]
        }
      }
    }
    foreach port [get_ports $pattern -filter "direction == output"] {
      foreach start [get_fanin -to $port -startpoints_only -only_cells] {
        if {[get_full_name $start] eq ""} continue
        foreach pin [get_pins -of_objects $start -filter "is_register_clock == 1"] {
          lappend pins [get_full_name $pin]
        }
      }
    }
  }
  set offsets {}
  set by_name [dict get $names $clock]
  foreach pin [lsort -unique $pins] {
    if {[dict exists $by_name $pin]} {
      lappend offsets [expr {[dict get $by_name $pin] - [dict get $means $clock]}]
    }
  }
  if {![llength $offsets]} {
    utl::error FLW 941 "no registers found behind the $interface ports"
  }
  lassign [stats $offsets] count early late mean
  note [format "%-9s %6d %8.1f %8.1f %8.1f" $interface $count [expr {$early}] \
    [expr {$late}] [expr {$mean}]]
}

# SRAM clock pins, against the core_clk mean
note "SRAM clock pins, ps from the core_clk mean: macros, earliest, latest, mean"
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[scan [string range $text [string first "(core_clk ^) r " $text]+15 end] %f:%f early late] != 2} {
    utl::error FLW 942 "no clock arrival at [get_full_name $pin]"
  }
  lappend leads [expr {($early + $late) / 2 - [dict get $means core_clk]}]
}
lassign [stats $leads] count early late mean
note [format "sram      %6d %8.1f %8.1f %8.1f" $count [expr {$early}] [expr {$late}] [expr {$mean}]]
# Worst slack of the paths between the two clocks, and the skew between the
# clock pins that they leave. A later cfg_clk takes setup from paths into the
# core and hold from paths into the configuration slave, an earlier one the
# reverse.
note "crossings at the $corner corner, ps: worst setup slack, worst hold slack"
set worst [dict create]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $ends]} {
      utl::error FLW 943 "no $kind path from $from to $to"
    }
    dict set worst $from $kind [get_property [lindex $ends 0] slack]
  }
  note [format "%-8s to %-8s %8.1f %8.1f" $from $to [dict get $worst $from setup] \
    [dict get $worst $from hold]]
}
set latest [expr {min([dict get $worst cfg_clk setup], [dict get $worst core_clk hold])}]
set earliest [expr {-min([dict get $worst cfg_clk hold], [dict get $worst core_clk setup])}]
note [format "cfg_clk less core_clk at the pins, allowed at the %s corner: %.1f to %.1f ps" \
  $corner $earliest $latest]
close $record
