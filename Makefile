# Remote load/store initiator

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rls_initiator.toml
TIMEOUT_SIGNOFF_CONFIG := signoff/rls_initiator_timeout.toml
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

.PHONY: ci ci-function ci-layout ci-base-gates ci-timeout-layout function timeout-function signoff formal

# The test command of the README and CI: the function checks beside the
# layout, each of the two in order.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 function model-test model-test-bad
	$(MAKE) -j1 timeout-function

# The base's layout at full size through detailed route and its checks, then
# its final netlist's equivalence and gate-level simulations beside the
# completion-timeout revision's synthesis, placement and floorplan check,
# which start from the base's final layout. The revision's route, whose
# detailed route alone takes over 25 minutes, is left to make signoff, which
# would otherwise push CI past 90 minutes.
ci-layout:
	$(MAKE) -j1 place check-floorplan check-floorplan-bad early
	$(MAKE) -j1 route check-route check-route-bad check-route-timing-bad final
	$(MAKE) -j2 ci-base-gates ci-timeout-layout

ci-base-gates:
	$(MAKE) -j1 equivalence equivalence-bad EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 scan-sim scan-sim-bad xsim xsim-bad GATESIM_DEF=$(FINAL_DEF)

ci-timeout-layout:
	$(MAKE) -j1 timeout-synth timeout-place timeout-check-floorplan timeout-check-floorplan-bad

# lock, design description, every testbench run on the RTL, coverage and the mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the revision's patch and bad patch, its testbench runs, and sign-off's
# lock, design and bench checks on it (its coverage and mutants run in the
# whole sign-off)
timeout-function:
	$(MAKE) -j1 timeout-tree-bad timeout-growth-bad timeout-sim-all
	signoff run $(TIMEOUT_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/timeout_function

# the proof that the reassembly buffer's arrival queue never holds more than
# three events (outside CI)
formal:
	sby -f -d build/formal/arrival_queue_depth tb/formal/arrival_queue_depth.sby

# Every result of both revisions from a clean checkout to GDS, the hand-off
# views, the project's own checks, and both whole sign-offs, which record
# their figures in runs/signoff.csv. It runs outside CI, for most of a day's
# session; run it alone. The revision's sign-off starts SIGNOFF_STAGGER
# seconds after the base's, so that the two runs' timing sessions, which hold
# most of the memory, do not overlap. SIGNOFF_FLAGS=--release applies the
# release bars to both.
SIGNOFF_JOBS ?= 8
SIGNOFF_STAGGER ?= 3000
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-timeout

signoff:
	$(MAKE) -j1 final timeout-final
	$(MAKE) -j1 views views-timeout views-check views-interchange
	$(MAKE) -j1 check-floorplan check-route check-route-timing-bad clock-report timeout-check-floorplan timeout-check-route
	$(MAKE) -j1 equivalence EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 timeout-equivalence
	$(MAKE) -j1 scan-sim xsim GATESIM_DEF=$(FINAL_DEF)
	$(MAKE) -j1 timeout-synth timeout-sim-all
	$(MAKE) -j2 signoff-base signoff-timeout

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS)

signoff-timeout:
	sleep $(SIGNOFF_STAGGER)
	signoff run $(TIMEOUT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS)
