# Hand-off views from the routed database, written by laypnr and read back by OpenROAD

VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_CORNERS ?= slow fast typ
VIEWS_THREADS ?= 4
VIEWS_SUPPLY_LAYER ?= M9
VIEWS_DESIGN = rls_initiator

VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_SDC = $(VIEWS_DIR)/func_views.sdc
VIEWS_DRIVERS_SDC = $(VIEWS_DIR)/func_drivers.sdc
VIEWS_FILES = $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)

# Every session runs under the flow's variables, on its own thread budget and
# with a time limit. The make command is taken through a variable of its own,
# so that make -n prints the sessions instead of running them.
VIEWS_MAKE := $(MAKE)
views_flow = timeout $(1) $(VIEWS_MAKE) --no-print-directory -C $(ORFS_HOME) -f $(FLOW_HOME)/Makefile \
  -f $(PROJECT_ROOT)/tools/orfs_steps.mk DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_HOME) \
  NUM_CORES=$(VIEWS_THREADS)
VIEWS_ORFS = $(call views_flow,3600) OPENROAD_EXE=$(LAYPNR) VIEWS_DIR=$(VIEWS_DIR) VIEW_ODB=$(abspath $(VIEWS_ODB)) \
  VIEW_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER)

# The check reads the views back in OpenROAD: folder $(1), parts $(2).
views_check = $(call views_flow,1800) OPENROAD_EXE=$(OPENROAD) CHECK_DIR=$(1) 'CHECK_CORNERS=$(VIEWS_CORNERS)' \
  'CHECK_PARTS=$(2)' CHECK_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) SCRIPT=$(PROJECT_ROOT)/scripts/check_views.tcl do-tcl

# Run session $(1) into log $(2), timed, and show the log's end if it fails.
define views_session
	@mkdir -p $(dir $(2)) $(ORFS_HOME)
	@echo "views: $(notdir $(2)) started"
	@start=$$(date +%s); \
	  if ! ( $(1) ) > $(2) 2>&1; then tail -30 $(2); echo "views: $(notdir $(2)) failed"; exit 1; fi; \
	  echo "views: $(notdir $(2)) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-check views-bad

# the final database comes with the final stage's DEF
$(RESULTS)/6_final.odb: $(FINAL_DEF)

views: $(VIEWS_FILES)
	$(call views_session,$(call views_check,$(VIEWS_DIR),lef liberty netlist sdc spef),$(VIEWS_LOGS)/check.log)
	@grep '^check_views:' $(VIEWS_LOGS)/check.log
	@ls -l $(VIEWS_FILES)

# constraints for the timing models, and the drivers that the full constraints get back
$(VIEWS_SDC) $(VIEWS_DRIVERS_SDC) &: $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/scripts/strip_driving_cells.py
	@mkdir -p $(VIEWS_DIR)
	cd $(PROJECT_ROOT) && python3 scripts/strip_driving_cells.py constraints/func.sdc $(VIEWS_SDC) $(VIEWS_DRIVERS_SDC)

# abstract and netlist
$(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/$(VIEWS_DESIGN).v &: $(VIEWS_ODB) $(PROJECT_ROOT)/flow/views_abstract.tcl
	$(call views_session,$(VIEWS_ORFS) SCRIPT=$(PROJECT_ROOT)/flow/views_abstract.tcl do-tcl,$(VIEWS_LOGS)/abstract.log)

# One session for each corner: with several corners loaded, the fast model got
# the slow clock-to-output. The slow session also writes the full constraints.
define views_corner
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef $(if $(filter slow,$(1)),$(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc) &: \
  $(VIEWS_ODB) $(VIEWS_SDC) $(VIEWS_DRIVERS_SDC) $(PROJECT_ROOT)/flow/views_timing.tcl
	$$(call views_session,$$(VIEWS_ORFS) VIEW_CORNER=$(1) VIEW_SDC=$$(VIEWS_SDC) VIEW_DRIVERS_SDC=$$(VIEWS_DRIVERS_SDC) \
	  VIEW_FULL_SDC=$(if $(filter slow,$(1)),$$(VIEWS_DIR)/$$(VIEWS_DESIGN)_func.sdc) \
	  SCRIPT=$$(PROJECT_ROOT)/flow/views_timing.tcl do-tcl,$$(VIEWS_LOGS)/timing_$(1).log)
	@grep -E '^(setup|hold) WNS' $$(VIEWS_DIR)/$$(VIEWS_DESIGN)_$(1).txt
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# the check alone, on views already written
views-check:
	$(call views_session,$(call views_check,$(VIEWS_DIR),lef liberty netlist sdc spef),$(VIEWS_LOGS)/check.log)
	@grep '^check_views:' $(VIEWS_LOGS)/check.log

# Each bad copy must fail the check with its own fault. Parasitics and
# constraints are left out of these runs, which change neither.
VIEWS_BAD_CASES = liberty_pin liberty_clock_arcs liberty_truncated lef_pin
VIEWS_BAD_FAULT_liberty_pin = timing model slow has no pin s_axi_wdata\[5\]
VIEWS_BAD_FAULT_liberty_clock_arcs = timing model fast: s_axil_.* has no hold arc from cfg_clk
VIEWS_BAD_FAULT_liberty_truncated = timing model .*_typ.lib does not read
VIEWS_BAD_FAULT_lef_pin = abstract has no pin rx_ack_valid

# Run the check on bad copy $(1), which must fail with its own fault.
define views_bad_case
	@python3 $(PROJECT_ROOT)/tests/cases/views_bad.py $(1) $(VIEWS_DIR) $(VIEWS_DIR)/bad/$(1)
	@if ( $(call views_check,$(VIEWS_DIR)/bad/$(1),lef liberty) ) > $(VIEWS_DIR)/bad/$(1)/check.log 2>&1; then \
	  echo "views-bad: $(1) passed the check, which must fail"; exit 1; \
	elif ! grep -q 'FAULT $(VIEWS_BAD_FAULT_$(1))' $(VIEWS_DIR)/bad/$(1)/check.log; then \
	  tail -5 $(VIEWS_DIR)/bad/$(1)/check.log; echo "views-bad: $(1) failed the check, but not with its own fault"; exit 1; \
	else \
	  echo "views-bad: $(1) failed the check, as it must: $$(grep -m1 'FAULT $(VIEWS_BAD_FAULT_$(1))' $(VIEWS_DIR)/bad/$(1)/check.log)"; \
	fi

endef

views-bad: $(VIEWS_FILES)
	@rm -rf $(VIEWS_DIR)/bad
	$(foreach case,$(VIEWS_BAD_CASES),$(call views_bad_case,$(case)))
