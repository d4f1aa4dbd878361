# Remote load/store initiator, base revision
include = "signoff/rls_initiator.limits.toml"
design = "designs/rls_initiator.json"

# cfg_clk is core_clk divided outside the block, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/rls_initiator/base/1_synth.v"
odb = "build/flow/results/asap7/rls_initiator/base/6_final.odb"
gds = "build/flow/results/asap7/rls_initiator/base/6_final.gds"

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
