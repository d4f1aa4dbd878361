# Testbench runs with Poppy

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.68
SIM_SEED ?= 1
SIM_DESIGN ?= designs/rls_initiator.json
SIM_RUNS := workload core_reset cfg_reset lite_reset stale streams_full errors quick_error same_id \
            write_gaps rready exhaustion latency fence fence_order read_rate read_rate_ordered

# design and bench files named in the design description, those present
SIM_LIST = $(shell python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); print(" ".join(d[sys.argv[1]]["files"] if sys.argv[1] == "bench" else d["files"]))' $(1))
SIM_RTL := $(wildcard $(call SIM_LIST,design))
SIM_BENCH := $(wildcard $(call SIM_LIST,bench))
SIM_CELLS := tb/cells/sim_cells.sv
SIM_BIN := $(SIM_BUILD)/obj/rls_initiator_tb

.PHONY: sim-build sim-all $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BIN)

# build once with Verilator's options
$(SIM_BIN): $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(SIM_BUILD)
	@echo "sim: building the testbench in $(SIM_BUILD)/obj"
	poppy verilate --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module rls_initiator_tb \
	  --Mdir $(SIM_BUILD)/obj -o rls_initiator_tb $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) \
	  > $(SIM_BUILD)/build.log 2>&1 || { tail -40 $(SIM_BUILD)/build.log; exit 1; }

# one run; passes only when the last line the bench printed is BENCH PASS,
# not counting the simulator's own report, whose lines start with a dash
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BIN)
	@echo "sim: run $*"
	@$(SIM_BIN) +verilator+seed+$(SIM_SEED) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$*.log 2>&1; \
	  grep -E 'ERROR|FIGURE|BENCH' $(SIM_BUILD)/$*.log | head -20; \
	  grep -v '^- ' $(SIM_BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS'

# every run, each reported, failing if any failed
sim-all: $(SIM_BIN)
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim: failed:$$failed"; exit 1; fi; \
	echo "sim: all runs passed"
