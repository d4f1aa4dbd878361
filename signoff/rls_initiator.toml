# Remote load/store initiator, base revision
include = "signoff/rls_initiator.limits.toml"
design = "designs/rls_initiator.json"

# cfg_clk is core_clk divided outside the block, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# about 150,000 placed cells: give the timing tools three times their usual time
patience = 3

# the flow's build folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/rls_initiator/base/1_synth.v"
def = "$flow/results/asap7/rls_initiator/base/6_final.def"
gds = "$flow/results/asap7/rls_initiator/base/6_final.gds"

# the kit's SRAM macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while chains shift"

[power]
workload = "test=workload"
mode = "func"

# Ports that the specification's limits leave out of a mode. In func, scan_en
# holds the chains on their functional inputs and nothing outside samples
# scan_out, so the scan ports carry only a nominal outside delay there. In shift, the
# functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clock and reset drivers, every mode
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_L"
