# Remote load/store initiator, base revision
include = ["signoff/rls_initiator.limits.toml", "signoff/rls_common.toml"]
design = "designs/rls_initiator.json"

# the flow's build folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/rls_initiator/base/1_synth.v"
def = "$flow/results/asap7/rls_initiator/base/6_final.def"
gds = "$flow/results/asap7/rls_initiator/base/6_final.gds"
