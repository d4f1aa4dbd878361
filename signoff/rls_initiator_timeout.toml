# Remote load/store initiator, completion-timeout revision
include = ["signoff/rls_initiator_timeout.limits.toml", "signoff/rls_common.toml"]

# the patched copy's design description, with its paths into the copy
# (make timeout-tree)
design = "build/timeout/rls_initiator_timeout.json"

# the revision's build folder, and the base's, whose final layout it starts from
[vars]
flow = "build/flow_timeout"
base = "build/flow"

[files]
synth = "$flow/results/asap7/rls_initiator/timeout/1_synth.v"
def = "$flow/results/asap7/rls_initiator/timeout/6_final.def"
gds = "$flow/results/asap7/rls_initiator/timeout/6_final.gds"

# The revision is placed where the base was, with the base's outline and pins.
[frozen]
start = "$base/results/asap7/rls_initiator/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the completion-timeout revision replaces the base in the top's floorplan, with nothing else changed"
