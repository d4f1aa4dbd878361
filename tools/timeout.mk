# Completion-timeout revision: patched copy, trial synthesis and testbench runs

TIMEOUT_PATCH ?= $(PROJECT_ROOT)/eco/completion_timeout.patch
TIMEOUT_BUILD ?= $(PROJECT_ROOT)/build/timeout
TIMEOUT_THREADS ?= 4
TIMEOUT_GROWTH_LIMIT ?= 8.1
TIMEOUT_GROWTH_AIM ?= 6.0
TIMEOUT_TREE = $(TIMEOUT_BUILD)/tree
TIMEOUT_SYNTH_DIR = $(TIMEOUT_BUILD)/synth
TIMEOUT_NETLIST = $(TIMEOUT_SYNTH_DIR)/rls_initiator.v
TIMEOUT_SIM_BUILD = $(TIMEOUT_BUILD)/tb
TIMEOUT_SIM_BIN = $(TIMEOUT_SIM_BUILD)/obj/rls_initiator_tb

# The bench runs of the patched design description, by their +test values.
# A run may name several tests, which the bench starts each from its own reset.
TIMEOUT_RUNS = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(p.removeprefix("+test=") for p in d["bench"]["plusargs"]))' $(TIMEOUT_TREE)/designs/rls_initiator.json)

# design and bench files of the patched design description, as paths in the copy
TIMEOUT_LIST = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  files = d["files"] + (d["bench"]["files"] if sys.argv[2] == "bench" else []); \
  print(" ".join(sys.argv[3] + "/" + f for f in files))' $(TIMEOUT_TREE)/designs/rls_initiator.json

.PHONY: timeout-tree timeout-synth timeout-growth-bad timeout-tree-bad timeout-sim-build timeout-sim-all

# Copy the design and its bench, and apply the patch without fuzz. The copy
# is replaced only when the result differs, under a lock, so that the
# revision's synthesis and its bench can run side by side.
timeout-tree:
	@mkdir -p $(TIMEOUT_BUILD)
	@exec 9> $(TIMEOUT_BUILD)/tree.lock; flock 9; \
	  stage=$$(mktemp -d $(TIMEOUT_BUILD)/tree.XXXXXX); \
	  cp -r $(addprefix $(PROJECT_ROOT)/,rtl tb model designs) $$stage/; \
	  if ! ( cd $$stage && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(TIMEOUT_PATCH) ) > $(TIMEOUT_BUILD)/patch.log 2>&1; then \
	    cat $(TIMEOUT_BUILD)/patch.log; rm -rf $$stage; \
	    echo "timeout: $(notdir $(TIMEOUT_PATCH)) does not apply cleanly"; exit 1; \
	  fi; \
	  if [ -d $(TIMEOUT_TREE) ] && diff -rq $$stage $(TIMEOUT_TREE) > /dev/null; then \
	    rm -rf $$stage; echo "timeout: the copy in $(TIMEOUT_TREE) is up to date"; \
	  else \
	    rm -rf $(TIMEOUT_TREE); mv $$stage $(TIMEOUT_TREE); \
	    echo "timeout: $(notdir $(TIMEOUT_PATCH)) applied to a copy in $(TIMEOUT_TREE)"; \
	  fi; \
	  python3 -c 'import json, os, sys; tree = os.path.relpath(sys.argv[1], sys.argv[2]); \
	    d = json.load(open(os.path.join(sys.argv[1], "designs/rls_initiator.json"))); \
	    move = lambda files: [os.path.join(tree, f) for f in files]; \
	    d["files"] = move(d["files"]); d["inc"] = move(d["inc"]); \
	    d["bench"]["files"] = move(d["bench"]["files"]); d["bench"]["inc"] = move(d["bench"]["inc"]); \
	    d["bench"]["data"] = move(d["bench"]["data"]); d["model"] = os.path.join(tree, d["model"]); \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(TIMEOUT_TREE) $(PROJECT_ROOT) $(TIMEOUT_BUILD)/design.json.new; \
	  if cmp -s $(TIMEOUT_BUILD)/design.json.new $(TIMEOUT_BUILD)/rls_initiator_timeout.json; then \
	    rm $(TIMEOUT_BUILD)/design.json.new; \
	  else \
	    mv $(TIMEOUT_BUILD)/design.json.new $(TIMEOUT_BUILD)/rls_initiator_timeout.json; \
	  fi
	@echo "timeout: design description of the copy in $(TIMEOUT_BUILD)/rls_initiator_timeout.json"

# synthesis of the revision, redone when its RTL, the script or the constraints change
$(TIMEOUT_BUILD)/stamps/synth.sum: timeout-tree
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $$($(TIMEOUT_LIST) design $(TIMEOUT_TREE)) $(PROJECT_ROOT)/tools/synth.tcl $(FUNC_SDC) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: timeout synth.sum changed"; fi

$(TIMEOUT_NETLIST): $(TIMEOUT_BUILD)/stamps/synth.sum
	@mkdir -p $(TIMEOUT_SYNTH_DIR)
	@echo "timeout: synthesis of the revision on $(TIMEOUT_THREADS) threads"
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl $(TIMEOUT_SYNTH_DIR) $(TIMEOUT_THREADS) $(FUNC_SDC) \
	  $$($(TIMEOUT_LIST) design $(TIMEOUT_TREE)) > $(TIMEOUT_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(TIMEOUT_SYNTH_DIR)/synth.log; exit 1)

# Compare two cell reports, base $(1) and revision $(2), and fail above the
# growth limit. Cell area and count leave out the SRAM macros, as the
# outline's utilization does.
define timeout_growth
	awk -v limit=$(TIMEOUT_GROWTH_LIMIT) -v aim=$(TIMEOUT_GROWTH_AIM) ' \
	  FNR == 1 { part++ } \
	  $$3 == "cells" && !(part in count) { count[part] = $$1; area[part] = $$2 } \
	  $$3 ~ /^fakeram/ { macros[part] += $$1; macro_area[part] += $$2 } \
	  END { \
	    if (part != 2 || !(1 in count) || !(2 in count) || macros[1] == 0 || macros[2] == 0) { \
	      print "timeout: a cell report lacks its totals or macros"; exit 1 } \
	    for (p = 1; p <= 2; p++) { cells[p] = count[p] - macros[p]; std[p] = area[p] - macro_area[p] } \
	    growth = 100 * (std[2] - std[1]) / std[1]; \
	    printf "timeout: base     %d standard cells, %.1f um2 (%d macros, %.1f um2, left out)\n", cells[1], std[1], macros[1], macro_area[1]; \
	    printf "timeout: revision %d standard cells, %.1f um2 (%d macros, %.1f um2, left out)\n", cells[2], std[2], macros[2], macro_area[2]; \
	    printf "timeout: growth   %+.2f%% of cell area, %+d cells (limit %.1f%%, aim %.1f%%)\n", growth, cells[2] - cells[1], limit, aim; \
	    if (growth > limit) { print "timeout: the revision exceeds the growth limit"; exit 1 } \
	  }' $(1) $(2)
endef

# The base comes from the flow's own target, on the same thread count.
timeout-synth: FLOW_THREADS = $(TIMEOUT_THREADS)
timeout-synth: $(SYNTH_NETLIST) $(TIMEOUT_NETLIST)
	@mkdir -p $(TIMEOUT_BUILD)/records
	@grep -E '^(registers|worst slack|total negative)' $(SYNTH_DIR)/synth.log | sed 's/^/timeout: base     /'
	@grep -E '^(registers|worst slack|total negative)' $(TIMEOUT_SYNTH_DIR)/synth.log | sed 's/^/timeout: revision /'
	@$(call timeout_growth,$(SYNTH_DIR)/cells.rpt,$(TIMEOUT_SYNTH_DIR)/cells.rpt) > $(TIMEOUT_BUILD)/records/area.txt; \
	  status=$$?; cat $(TIMEOUT_BUILD)/records/area.txt; exit $$status

# the growth check on reports 9% apart, which must fail
timeout-growth-bad:
	@if $(call timeout_growth,$(PROJECT_ROOT)/tests/cases/timeout_base_cells.rpt,$(PROJECT_ROOT)/tests/cases/timeout_over_cells.rpt); then \
	  echo "timeout-growth-bad: the check passed a revision over the limit"; exit 1; fi
	@echo "timeout-growth-bad: the check failed on the grown report, as it must"

# a patch whose context was edited must not apply
timeout-tree-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) timeout-tree \
	  TIMEOUT_PATCH=$(PROJECT_ROOT)/tests/cases/timeout_stale.patch TIMEOUT_BUILD=$(TIMEOUT_BUILD)/bad; then \
	  echo "timeout-tree-bad: the stale patch applied"; exit 1; fi
	@echo "timeout-tree-bad: the stale patch was refused, as it must"

# testbench of the revision, in a build folder of its own
timeout-sim-build: $(TIMEOUT_SIM_BIN)

$(TIMEOUT_SIM_BIN): timeout-tree
	@mkdir -p $(TIMEOUT_SIM_BUILD)
	@echo "timeout: building the testbench in $(TIMEOUT_SIM_BUILD)/obj"
	@cd $(TIMEOUT_TREE) && poppy verilate --binary --timing -Wno-fatal -j $(TIMEOUT_THREADS) --top-module rls_initiator_tb \
	  --Mdir $(TIMEOUT_SIM_BUILD)/obj -o rls_initiator_tb tb/cells/sim_cells.sv $$($(TIMEOUT_LIST) bench .) \
	  > $(TIMEOUT_SIM_BUILD)/build.log 2>&1 || { tail -40 $(TIMEOUT_SIM_BUILD)/build.log; exit 1; }

# One run of the tests named in the shell variable run, comma-separated,
# passing only when the bench's last line is BENCH PASS. The name may hold
# commas, so it reaches the recipe through the shell and not through call.
define timeout_run
	echo "timeout: run $$run"; \
	$(TIMEOUT_SIM_BIN) +verilator+seed+$(SIM_SEED) +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	  > $(TIMEOUT_SIM_BUILD)/$$run.log 2>&1; \
	grep -E 'ERROR|FIGURE|BENCH|test finished' $(TIMEOUT_SIM_BUILD)/$$run.log | head -20; \
	grep -v '^- ' $(TIMEOUT_SIM_BUILD)/$$run.log | tail -1 | grep -qx 'BENCH PASS'
endef

# any test or list of tests, such as timeout-sim-latency,timeout_burst
timeout-sim-%: $(TIMEOUT_SIM_BIN)
	@run='$*'; $(timeout_run)

# every run of the design description on one build, each reported, failing if any failed
timeout-sim-all: $(TIMEOUT_SIM_BIN)
	@runs=$(TIMEOUT_RUNS); failed=""; \
	if [ -z "$$runs" ]; then echo "timeout: no bench runs in the design description"; exit 1; fi; \
	for run in $$runs; do \
	  { $(timeout_run); } || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "timeout: failed:$$failed"; exit 1; fi; \
	echo "timeout: all runs passed"
