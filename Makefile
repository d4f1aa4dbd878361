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
# session; run it alone. The base's sign-off starts as soon as its layout is
# built and runs beside the revision's layout; the revision's sign-off starts
# once that is built, about an hour later, when the base's run has left the
# timing sessions that hold most of its memory. The project's own checks of
# both revisions run once the base's sign-off has ended. Each sign-off's main
# process holds 11 to 15 GB through the whole run; with the revision's run at
# six jobs and the route check beside, the two runs overran the machine's
# 48 GB (run records, "Whole sign-off"). Sign-off's constraint audits, which
# take most of a whole run, use one thread each. SIGNOFF_FLAGS=--release
# applies the release bars to both; sign-off then compares the figures with
# those that runs/signoff.csv holds and refuses to record in the same run, so
# a release run goes without --record, after a recorded run of the same
# layouts.
SIGNOFF_JOBS ?= 6
TIMEOUT_SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff-base signoff-timeout signoff-base-checks signoff-revision signoff-checks

signoff:
	$(MAKE) -j1 final
	$(MAKE) -j2 signoff-base-checks signoff-revision

signoff-base-checks:
	$(MAKE) -j1 signoff-base
	$(MAKE) -j1 signoff-checks

signoff-revision:
	$(MAKE) -j1 timeout-final
	$(MAKE) -j1 signoff-timeout

signoff-checks:
	$(MAKE) -j1 check-floorplan check-route check-route-timing-bad clock-report
	$(MAKE) -j1 timeout-check-floorplan timeout-check-route
	$(MAKE) -j1 views views-timeout views-check views-interchange
	$(MAKE) -j1 equivalence EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 timeout-equivalence
	$(MAKE) -j1 scan-sim xsim GATESIM_DEF=$(FINAL_DEF)
	$(MAKE) -j1 timeout-gatesim
	$(MAKE) -j1 timeout-synth timeout-sim-all

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)

signoff-timeout:
	signoff run $(TIMEOUT_SIGNOFF_CONFIG) -j $(TIMEOUT_SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
