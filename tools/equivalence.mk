# Equivalence of the flow's netlists with the RTL

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
OPENROAD ?= $(shell command -v openroad)

EQ_BUILD ?= $(PROJECT_ROOT)/build/eqcheck
EQ_THREADS ?= 4
EQ_WALL ?= 1800
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_PLACED_DEF ?= $(PLACED_DEF)
EQ_PLACED_NETLIST = $(EQ_BUILD)/rls_initiator_placed.v
NETLIST ?= $(EQ_PLACED_NETLIST)
EQ_REFERENCE = $(EQ_BUILD)/reference/rls_initiator_ref.v
# The reference's RTL under names of its own: the revision's proof passes its
# patched copy here, which must not reach the base's synthesis stamp.
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_DESIGN_JSON ?= $(DESIGN_JSON)
EQ_SWAPPED = $(EQ_BUILD)/rls_initiator_swapped.v

# LVT first, as in synthesis, and the macros last
EQ_PLATFORM = $(FLOW_HOME)/platforms/asap7
EQ_MACROS = $(shell sed -n 's/^export SRAM_MASTERS *= *//p' $(PROJECT_ROOT)/flow/config.mk)
EQ_LIBS = $(foreach vt,LVT SLVT, \
  $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(EQ_MACROS),$(EQ_PLATFORM)/lib/NLDM/$(macro).lib)
export EQ_LIBS EQ_THREADS EQ_WALL

# Reference findings that the job covers: names, memories, x from reads past
# an array's end (golden_x: dont_care) and warnings. Any other kind stops the
# check until the job is set up for it.
EQ_FINDINGS_KNOWN = wire memory module file box x warning

.PHONY: eqcheck eqcheck-bad eqcheck-netlist equivalence equivalence-bad timeout-equivalence

# reference from the RTL, without the scan outputs
$(EQ_REFERENCE): $(EQ_RTL_FILES) $(EQ_DESIGN_JSON) $(PROJECT_ROOT)/tools/equivalence.mk
	@mkdir -p $(dir $@)
	@echo "eqcheck: reference from $(words $(EQ_RTL_FILES)) RTL files"
	@TMPDIR=/tmp $(GATESYN) ref --top rls_initiator $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(dir $@)findings.txt --threads $(EQ_THREADS) -o $@.new $(EQ_RTL_FILES) \
	  > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; exit 1; }
	@awk '{ print $$1 }' $(dir $@)findings.txt | sort | uniq -c | sed 's/^/eqcheck: findings /'
	@unknown=$$(awk -v known="$(EQ_FINDINGS_KNOWN)" 'BEGIN { split(known, list, " "); for (i in list) ok[list[i]] = 1 } \
	  !($$1 in ok)' $(dir $@)findings.txt); \
	  if [ -n "$$unknown" ]; then echo "$$unknown"; echo "eqcheck: FAIL, findings the job does not cover"; exit 1; fi
	@mv $@.new $@
	@mv $@.new.boxes $@.boxes

# placed netlist from the placed DEF
eqcheck-netlist: $(EQ_PLACED_NETLIST)
$(EQ_PLACED_NETLIST): $(EQ_PLACED_DEF) $(PROJECT_ROOT)/scripts/def_to_verilog.tcl
	@mkdir -p $(dir $@)
	@echo "eqcheck: netlist from $<"
	@PLATFORM_LEF_DIR=$(EQ_PLATFORM)/lef SRAM_MASTERS="$(EQ_MACROS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/scripts/def_to_verilog.tcl \
	  > $(EQ_BUILD)/write_netlist.log 2>&1 || { tail -20 $(EQ_BUILD)/write_netlist.log; exit 1; }
	@grep '^netlist:' $(EQ_BUILD)/write_netlist.log

# the proof, which passes on exit 0 alone
eqcheck: $(NETLIST) $(EQ_REFERENCE)
	@test -f $(EQ_STAGES)/ladder.txt || { echo "eqcheck: FAIL, no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@$(PROJECT_ROOT)/tools/eqcheck.sh prove $(EQ_BUILD)/$(basename $(notdir $(NETLIST))) \
	  $(NETLIST) $(EQ_REFERENCE) $(EQ_STAGES)

# one AND made an OR on a flop's data path, which must end in a counterexample
eqcheck-bad: $(NETLIST) $(EQ_REFERENCE)
	@test -f $(EQ_STAGES)/ladder.txt || { echo "eqcheck-bad: FAIL, no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@python3 $(PROJECT_ROOT)/tests/cases/swap_gate.py $(NETLIST) $(EQ_SWAPPED)
	@$(PROJECT_ROOT)/tools/eqcheck.sh refute $(EQ_BUILD)/rls_initiator_swapped \
	  $(EQ_SWAPPED) $(EQ_REFERENCE) $(EQ_STAGES)
	@echo "eqcheck-bad: the one-gate fault was found, as it must be"

# the same targets under the step's name
equivalence: eqcheck
equivalence-bad: eqcheck-bad

# The completion-timeout revision's final netlist against the patched RTL, with
# the revision's synthesis stages as hints, in a folder of its own. The
# patched RTL goes as EQ_RTL_FILES: given as RTL_FILES, it changed the base's
# synthesis stamp, and the proof's call rebuilt the base with the revision's
# RTL.
timeout-equivalence: timeout-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck \
	  EQ_BUILD=$(PROJECT_ROOT)/build/eqcheck_timeout EQ_STAGES=$(TIMEOUT_SYNTH_DIR)/stages \
	  EQ_PLACED_DEF=$(TIMEOUT_FINAL_DEF) EQ_DESIGN_JSON=$(TIMEOUT_TREE)/designs/rls_initiator.json \
	  EQ_RTL_FILES="$$($(TIMEOUT_LIST) design $(TIMEOUT_TREE))"
