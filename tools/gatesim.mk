# Gate-level simulations with Poppy: scan shift and four-state reset

GATESIM_BUILD ?= $(PROJECT_ROOT)/build/gatesim
GATESIM_DEF ?= $(PLACED_DEF)
# the chains as stitched at placement for the placed design, as strung again
# after the clock tree for any later one
GATESIM_CHAINS ?= $(if $(filter $(PLACED_DEF),$(GATESIM_DEF)),$(RESULTS)/scan_chains.tsv,$(RESULTS)/scan_order.tsv)
GATESIM_NETLIST ?= $(GATESIM_BUILD)/rls_initiator.v
GATESIM_THREADS ?= 4
GATESIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
GATESIM_MACROS ?= $(shell sed -n 's/^export SRAM_MASTERS *= *//p' $(PROJECT_ROOT)/flow/config.mk)
GATESIM_CELLS = $(GATESIM_BUILD)/cells.v
SCAN_EXTRA_BITS ?= 1300
XSIM_CYCLES ?= 400
XSIM_ARGS ?=
POPPY ?= poppy

# Four states from X: no initial values and no random start. Cell timing is
# off, so every cell is a zero-delay model.
GATESIM_POPPY = TMPDIR=/tmp $(POPPY) sim -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)

.PHONY: gatesim-netlist scan-sim scan-sim-bad xsim xsim-bad

# netlist from the DEF, redone when the DEF's path or content changes
$(GATESIM_BUILD)/stamps/def.sum: FORCE
	$(call stamp,$@,$(GATESIM_DEF))

gatesim-netlist: $(GATESIM_NETLIST)
$(GATESIM_BUILD)/rls_initiator.v: $(GATESIM_DEF) $(GATESIM_BUILD)/stamps/def.sum $(PROJECT_ROOT)/scripts/def_to_verilog.tcl
	@mkdir -p $(GATESIM_BUILD)
	@echo "gatesim: netlist of $(GATESIM_DEF)"
	PLATFORM_LEF_DIR=$(GATESIM_LEF) SRAM_MASTERS="$(GATESIM_MACROS)" NETLIST_DEF=$(GATESIM_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/def_to_verilog.tcl \
	  > $(GATESIM_BUILD)/netlist.log 2>&1 || { tail -20 $(GATESIM_BUILD)/netlist.log; exit 1; }
	@tail -1 $(GATESIM_BUILD)/netlist.log

# kit cells in each threshold flavour, with the project's macro views
$(GATESIM_CELLS): $(PROJECT_ROOT)/scripts/gate_models.py $(PROJECT_ROOT)/tb/cells/sim_cells.sv
	python3 -B $(PROJECT_ROOT)/scripts/gate_models.py --kit $(GATESIM_KIT) \
	  --macros $(PROJECT_ROOT)/tb/cells/sim_cells.sv -o $@

# Trace the chains of netlist $(1) against the chain file, then shift a
# pattern through every chain in the simulator, in folder $(2). Passes only
# when both pass and the testbench reached its last line.
define scan_run
mkdir -p $(2) && cd $(2) && start=$$(date +%s) && \
python3 -B $(PROJECT_ROOT)/scripts/trace_scan_chains.py $(abspath $(1)) $(abspath $(GATESIM_CHAINS)) --models $(GATESIM_CELLS) \
  --include $(2)/scan_chains.svh > trace.log 2>&1; trace=$$?; \
grep -E 'PASS|FAIL|ERROR' trace.log; \
test -s scan_chains.svh || { echo "scan-sim: no chain figures from the trace"; exit 1; }; \
$(GATESIM_POPPY) --top scan_shift_tb -I $(PROJECT_ROOT)/tb -I $(2) $(PROJECT_ROOT)/tb/scan_shift_tb.sv \
  $(GATESIM_CELLS) $(abspath $(1)) +extra_bits=$(SCAN_EXTRA_BITS) 2>&1 | tee sim.log | grep --line-buffered -E '^(scan|SCAN|ERROR)'; \
sim=$${PIPESTATUS[0]}; \
echo "scan-sim: trace exit $$trace, simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
test $$trace -eq 0 && test $$sim -eq 0 && grep -qx 'SCAN PASS' sim.log
endef

# the four-state reset run of netlist $(1) in folder $(2)
define xsim_run
mkdir -p $(2) && cd $(2) && start=$$(date +%s) && \
$(GATESIM_POPPY) --top xsim_tb -I $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/tb/xsim_tb.sv $(GATESIM_CELLS) $(abspath $(1)) \
  +check_cycles=$(XSIM_CYCLES) $(XSIM_ARGS) 2>&1 | tee sim.log | grep --line-buffered -E '^(xsim|XSIM|ERROR)'; \
sim=$${PIPESTATUS[0]}; \
echo "xsim: simulation exit $$sim, $$(( $$(date +%s) - start )) s"; \
test $$sim -eq 0 && grep -qx 'XSIM PASS' sim.log
endef

scan-sim: $(GATESIM_NETLIST) $(GATESIM_CELLS) $(GATESIM_CHAINS)
	@$(call scan_run,$(GATESIM_NETLIST),$(GATESIM_BUILD)/scan)

# one chain broken by two swapped scan inputs, which the simulation must catch
$(GATESIM_BUILD)/scan_bad.v: $(GATESIM_NETLIST) $(GATESIM_CELLS) $(GATESIM_CHAINS) $(PROJECT_ROOT)/tests/cases/scan_swap_si.py
	python3 -B $(PROJECT_ROOT)/tests/cases/scan_swap_si.py $(GATESIM_NETLIST) $(GATESIM_CHAINS) $@ --models $(GATESIM_CELLS)

scan-sim-bad: $(GATESIM_BUILD)/scan_bad.v
	@if ( $(call scan_run,$(GATESIM_BUILD)/scan_bad.v,$(GATESIM_BUILD)/scan_bad) ); then \
	  echo "scan-sim-bad: the check passed on a broken chain"; exit 1; fi
	@grep -qx 'SCAN FAIL' $(GATESIM_BUILD)/scan_bad/sim.log || { echo "scan-sim-bad: the simulation did not fail"; exit 1; }
	@echo "scan-sim-bad: the scan simulation failed on the broken chain, as it must"

xsim: $(GATESIM_NETLIST) $(GATESIM_CELLS)
	@$(call xsim_run,$(GATESIM_NETLIST),$(GATESIM_BUILD)/xsim)

# the AXI4 port's local reset register tied inactive, which must leave s_axi_awready unknown
$(GATESIM_BUILD)/xsim_bad.v: $(GATESIM_NETLIST) $(GATESIM_CELLS) $(PROJECT_ROOT)/tests/cases/xsim_untie_reset.py
	python3 -B $(PROJECT_ROOT)/tests/cases/xsim_untie_reset.py $(GATESIM_NETLIST) $@ --models $(GATESIM_CELLS)

xsim-bad: $(GATESIM_BUILD)/xsim_bad.v
	@if ( $(call xsim_run,$(GATESIM_BUILD)/xsim_bad.v,$(GATESIM_BUILD)/xsim_bad) ); then \
	  echo "xsim-bad: the check passed on a broken reset"; exit 1; fi
	@grep -qE '^xsim: s_axi_awready +[1-9]' $(GATESIM_BUILD)/xsim_bad/sim.log \
	  || { echo "xsim-bad: s_axi_awready was not found unknown"; exit 1; }
	@echo "xsim-bad: the four-state check failed on the broken reset, as it must"
