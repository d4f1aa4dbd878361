# Functional mode constraints (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, divided by two outside and rising with core_clk
create_clock -name cfg_clk -period 1360 -waveform {0 680} [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan is off in this mode: scan_en holds every scan flop on its D input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n cfg_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_load 5 [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports s_axi_* -filter "direction == input"]
set_load 10 [get_ports s_axi_* -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {tx_* rx_*} -filter "direction == input"]
set_load 4 [get_ports {tx_* rx_*} -filter "direction == output"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports s_axil_* -filter "direction == input"]
set_load 5 [get_ports s_axil_* -filter "direction == output"]

# AXI4 slave, from the far side of the SM crossbar
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -min 0 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 340 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$core_edge -min 0 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 340 [get_ports s_axi_* -filter "direction == output"]

# TX and RX flit links, from the abutting link layer
set_input_delay {*}$core_edge -min 0 [get_ports {tx_* rx_*} -filter "direction == input"]
set_input_delay {*}$core_edge -max 250 [get_ports {tx_* rx_*} -filter "direction == input"]
set_output_delay {*}$core_edge -min 0 [get_ports {tx_* rx_*} -filter "direction == output"]
set_output_delay {*}$core_edge -max 260 [get_ports {tx_* rx_*} -filter "direction == output"]

# AXI4-Lite slave on cfg_clk
set cfg_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_edge -min 0 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$cfg_edge -max 600 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$cfg_edge -min 0 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$cfg_edge -max 600 [get_ports s_axil_* -filter "direction == output"]

# The resets assert asynchronously and reach only the reset synchronizers, so their paths are bound to one core
# period with the clock latency left out, and they have no hold check.
set_max_delay 680 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Scan ports carry no data in this mode. The inputs reach only scan muxes that scan_en holds on D. They are
# timed with a nominal 100 ps outside, so that the first flop of each chain keeps its check.
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_input_delay {*}$core_edge -max 100 [get_ports scan_in*]

# Nothing outside samples the scan outputs in this mode, so their paths are cut here and timed in shift mode.
# The delay only gives the cut its paths.
set_output_delay {*}$core_edge 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
