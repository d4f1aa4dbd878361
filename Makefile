# Remote load/store initiator

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rls_initiator.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tools/sim.mk
include tools/model_test.mk
include tools/gatesim.mk
include tools/equivalence.mk
include tools/views.mk
include model/model.mk
include tools/timeout.mk
include tools/timeout_layout.mk

.PHONY: ci ci-function ci-layout function signoff formal

# The test command of the README and CI: the function checks beside the
# layout, each of the two in order.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 function model-test model-test-bad

# the layout at full size through detailed route and its checks, the last
# netlist's equivalence with the RTL and its gate-level simulations
ci-layout:
	$(MAKE) -j1 place check-floorplan check-floorplan-bad early
	$(MAKE) -j1 route check-route check-route-bad check-route-timing-bad final
	$(MAKE) -j1 equivalence equivalence-bad EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 scan-sim scan-sim-bad xsim xsim-bad GATESIM_DEF=$(FINAL_DEF)

# lock, design description, every testbench run on the RTL, coverage and the mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the proof that the reassembly buffer's arrival queue never holds more than
# three events (outside CI)
formal:
	sby -f -d build/formal/arrival_queue_depth tb/formal/arrival_queue_depth.sby

# Every result from a clean checkout to GDS, the hand-off views, the project's
# own checks and the whole sign-off, which records its figures in
# runs/signoff.csv. It runs outside CI, for about six hours, most of them in
# sign-off's constraint audits; run it alone, since the sign-off command's
# own process grows to 11 GB beside its tools.
signoff:
	$(MAKE) -j1 final views views-check check-floorplan check-route check-route-timing-bad clock-report
	$(MAKE) -j1 equivalence EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 scan-sim xsim GATESIM_DEF=$(FINAL_DEF)
	$(MAKE) -j1 timeout-synth timeout-sim-all
	signoff run $(SIGNOFF_CONFIG) -j 8 --record
