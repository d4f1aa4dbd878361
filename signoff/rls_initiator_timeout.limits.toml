# Remote load/store initiator, completion-timeout revision: the same limits as the base
kind = "block"
kit = "asap7"

# planned about 83,000 cells; this ceiling is twice the estimate
cells = 166000

[limits]
# this block's share of the 3% static drop per rail, which it shares with the GPU top
ir_drop_pct = 1.5

[timing]
max_delay_ns = 0.68

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.36
uncertainty_ns = [0.008, 0.020]

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite configuration port, on cfg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AXI4 slave from the SM-side crossbar
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# TX flit link to the abutting link layer
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# RX flit link from the abutting link layer
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports, shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_256x34 = 0.8
fakeram7_256x32 = 0.8

# sustained throughput, one 64-byte beat per cycle in each direction
[[goal]]
figure = "bench_read_gbps"
min = 94.0

[[goal]]
figure = "bench_write_gbps"
min = 94.0

# outline frozen with the RTL: die 312.066 x 224.370 um, the base's
# scan-inserted netlist at 61% of the free area
[[goal]]
figure = "die_area_um2"
max = 70018.3
