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

.PHONY: ci ci-function ci-layout ci-base-gates ci-timeout-layout function timeout-function signoff formal null-and-case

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
	$(MAKE) -j1 route check-route check-route-bad check-route-timing-bad check-route-slew-bad final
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

# The Verilator case of tests/cases/null_and.sv, outside CI: it fails while the
# simulator reduces a one-bit variable ANDed with a handle's comparison to
# null to the bit alone, which the revision's testbench avoids.
null-and-case:
	@mkdir -p build/null_and
	@verilator --binary --timing -Wno-fatal --top-module null_and --Mdir build/null_and -o null_and \
	  tests/cases/null_and.sv > build/null_and/build.log 2>&1 || { tail -20 build/null_and/build.log; exit 1; }
	@build/null_and/null_and | tee build/null_and/run.log | grep -v '^-'
	@grep -q '^null_and: PASS' build/null_and/run.log

# Proofs, outside CI: the reassembly buffer's arrival queue never holds more
# than three events, the releaser reads only a bank group that it named in the
# cycle before, and the stream table's outputs do not change with every slot
# clock gate held open.
formal:
	sby -f -d build/formal/arrival_queue_depth tb/formal/arrival_queue_depth.sby
	sby -f -d build/formal/bank_read_order tb/formal/bank_read_order.sby
	sby -f -d build/formal/stream_slot_gates tb/formal/stream_slot_gates.sby

# Each revision's results from a clean checkout to GDS, its hand-off views,
# the project's own checks on it, and its whole sign-off, which records its
# figures in runs/signoff.csv: `make signoff-base` and `make signoff-timeout`,
# each run alone in a session of its own, outside CI. The revision's target
# builds the base's layout first if it is missing, since its layout starts
# from the base's final database. `make signoff` runs the two one after the
# other, which takes longer than one session.
#
# The two whole sign-offs do not fit side by side on this machine (15 cores,
# 48 GB): each run's main process holds 11 to 18 GB for the whole run and its
# timing sessions 4 to 5 GB each. With both at six jobs, 42 minutes apart, and
# the route check beside, the machine ran out of memory and the revision's run
# was killed; with the revision's at four jobs, 64 minutes after the base's,
# both fitted (44.5 GB at most), but the revision's run then reached its
# constraint audits, which take about three and a half hours on one thread
# each, only 3 h 12 min in (run records, "Whole sign-off").
#
# SIGNOFF_FLAGS=--release applies the release bars; sign-off then compares
# the figures with those that runs/signoff.csv holds and refuses to record in
# the same run, so a release run goes without --record, after a recorded run
# of the same layouts.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff-base signoff-timeout signoff-run-base signoff-run-timeout

signoff:
	$(MAKE) -j1 signoff-base
	$(MAKE) -j1 signoff-timeout

signoff-base:
	$(MAKE) -j1 final
	$(MAKE) -j1 check-floorplan check-route check-route-timing-bad clock-report
	$(MAKE) -j1 views views-bad
	$(MAKE) -j1 equivalence equivalence-bad EQ_PLACED_DEF=$(FINAL_DEF)
	$(MAKE) -j1 scan-sim scan-sim-bad xsim xsim-bad GATESIM_DEF=$(FINAL_DEF)
	$(MAKE) -j1 signoff-run-base

signoff-timeout:
	$(MAKE) -j1 final
	$(MAKE) -j1 timeout-final
	$(MAKE) -j1 timeout-check-floorplan timeout-check-floorplan-bad timeout-check-route
	$(MAKE) -j1 views views-timeout views-check views-bad views-interchange views-interchange-bad
	$(MAKE) -j1 timeout-equivalence
	$(MAKE) -j1 timeout-gatesim
	$(MAKE) -j1 timeout-synth timeout-sim-all
	$(MAKE) -j1 signoff-run-timeout

# the whole sign-off runs alone, on layouts already built
signoff-run-base:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)

signoff-run-timeout:
	signoff run $(TIMEOUT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
