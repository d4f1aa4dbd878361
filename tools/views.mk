# Hand-off views of both revisions from their routed databases, written by laypnr and read back by OpenROAD

VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_TIMEOUT_DIR ?= $(PROJECT_ROOT)/build/views_timeout
VIEWS_TIMEOUT_RESULTS ?= $(PROJECT_ROOT)/build/flow_timeout/results/asap7/rls_initiator/timeout
VIEWS_CORNERS ?= slow fast typ
VIEWS_MODES ?= func shift
VIEWS_THREADS ?= 4
VIEWS_SUPPLY_LAYER ?= M9
VIEWS_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_DESIGN = rls_initiator

VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_SDC = $(VIEWS_DIR)/func_views.sdc
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.lef .v .gds _cells.txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc) \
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

# The check reads the views back in OpenROAD: folder $(1), parts $(2). Each
# mode's constraints are held to the clocks and case analysis of the mode's own.
VIEWS_CHECK_MODES = $(foreach mode,$(VIEWS_MODES),$(mode) $(PROJECT_ROOT)/constraints/$(mode).sdc)
views_check = $(call views_flow,1800) OPENROAD_EXE=$(OPENROAD) CHECK_DIR=$(1) 'CHECK_CORNERS=$(VIEWS_CORNERS)' \
  'CHECK_PARTS=$(2)' 'CHECK_MODES=$(VIEWS_CHECK_MODES)' CHECK_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) \
  SCRIPT=$(PROJECT_ROOT)/scripts/check_views.tcl do-tcl

# the GDS against the abstract and the database's cell counts, in folder $(1)
views_gds_check = python3 $(PROJECT_ROOT)/scripts/check_gds.py $(1) --design $(VIEWS_DESIGN) --tech $(VIEWS_LAYER_MAP)

# Run session $(1) into log $(2), timed, and show the log's end if it fails.
define views_session
	@mkdir -p $(dir $(2)) $(ORFS_HOME)
	@echo "views: $(notdir $(2)) started"
	@start=$$(date +%s); \
	  if ! ( $(1) ) > $(2) 2>&1; then tail -30 $(2); echo "views: $(notdir $(2)) failed"; exit 1; fi; \
	  echo "views: $(notdir $(2)) done in $$(( $$(date +%s) - start )) s"
endef

# Read back every view in folder $(1), and show the checks' findings.
define views_read_back
	$(call views_session,$(call views_check,$(1),lef liberty netlist sdc spef),$(1)/logs/check.log)
	@grep '^check_views:' $(1)/logs/check.log
	$(call views_session,$(call views_gds_check,$(1)),$(1)/logs/check_gds.log)
	@grep '^check_gds:' $(1)/logs/check_gds.log
endef

.PHONY: views views-timeout views-check views-bad views-interchange views-interchange-bad

# the final database comes with the final stage's DEF
$(RESULTS)/6_final.odb: $(FINAL_DEF)

# The views are read back before the target passes, and their checksums are
# listed for the top's drop.
views: $(VIEWS_FILES)
	$(call views_read_back,$(VIEWS_DIR))
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > $(VIEWS_DESIGN)_views.sha256
	@ls -l $(VIEWS_FILES)

# The completion-timeout revision, from its own final database and GDS, by the
# same rules into a folder of its own.
views-timeout:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_DIR=$(VIEWS_TIMEOUT_DIR) \
	  VIEWS_ODB=$(VIEWS_TIMEOUT_RESULTS)/6_final.odb VIEWS_GDS=$(VIEWS_TIMEOUT_RESULTS)/6_final.gds

# constraints for the timing models
$(VIEWS_SDC): $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/scripts/strip_driving_cells.py
	@mkdir -p $(VIEWS_DIR)
	cd $(PROJECT_ROOT) && python3 scripts/strip_driving_cells.py constraints/func.sdc $(VIEWS_SDC)

# abstract, netlist and the database's cell counts
$(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.lef .v _cells.txt) &: $(VIEWS_ODB) $(PROJECT_ROOT)/flow/views_abstract.tcl
	$(call views_session,$(VIEWS_ORFS) SCRIPT=$(PROJECT_ROOT)/flow/views_abstract.tcl do-tcl,$(VIEWS_LOGS)/abstract.log)

# the layout as the flow streamed it from the same database
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_GDS) $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

# One session for each corner: with several corners loaded, the fast model got
# the slow clock-to-output.
define views_corner
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef &: \
  $(VIEWS_ODB) $(VIEWS_SDC) $(PROJECT_ROOT)/flow/views_timing.tcl
	$$(call views_session,$$(VIEWS_ORFS) VIEW_CORNER=$(1) VIEW_SDC=$$(VIEWS_SDC) \
	  SCRIPT=$$(PROJECT_ROOT)/flow/views_timing.tcl do-tcl,$$(VIEWS_LOGS)/timing_$(1).log)
	@grep -E '^(setup|hold) WNS' $$(VIEWS_DIR)/$$(VIEWS_DESIGN)_$(1).txt
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# One session for each mode's full constraints, on the slow corner's wires.
define views_mode
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).sdc: $(VIEWS_ODB) $(VIEWS_DIR)/$(VIEWS_DESIGN)_slow.spef \
  $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/flow/views_constraints.tcl
	$$(call views_session,$$(VIEWS_ORFS) VIEW_MODE=$(1) VIEW_MODE_SDC=$$(PROJECT_ROOT)/constraints/$(1).sdc \
	  VIEW_SPEF=$$(VIEWS_DIR)/$$(VIEWS_DESIGN)_slow.spef SCRIPT=$$(PROJECT_ROOT)/flow/views_constraints.tcl do-tcl,$$(VIEWS_LOGS)/constraints_$(1).log)
	@grep -E '^(reference|setup|hold)' $$(VIEWS_DIR)/$$(VIEWS_DESIGN)_$(1).txt
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# The check alone, on the views already written of both revisions. Both are
# read back, and the target fails if either fails.
views-check:
	@failed=""; \
	for folder in $(VIEWS_DIR) $(VIEWS_TIMEOUT_DIR); do \
	  echo "views-check: $$folder"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-read-back VIEWS_READ_BACK_DIR=$$folder \
	    || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: both revisions' views read back"

.PHONY: views-read-back
views-read-back:
	$(call views_read_back,$(VIEWS_READ_BACK_DIR))

# Each bad copy must fail its check with its own fault. Parasitics are left
# out of these runs, which change none.
VIEWS_BAD_CASES = liberty_pin liberty_clock_arcs liberty_truncated lef_pin sdc_mode gds_label
VIEWS_BAD_FAULT_liberty_pin = timing model slow has no pin s_axi_wdata\[5\]
VIEWS_BAD_FAULT_liberty_clock_arcs = timing model fast: s_axil_.* has no hold arc from cfg_clk
VIEWS_BAD_FAULT_liberty_truncated = timing model .*_typ.lib does not read
VIEWS_BAD_FAULT_lef_pin = abstract has no pin rx_ack_valid
VIEWS_BAD_FAULT_sdc_mode = constraints shift: scan_en is held at 0, the mode's own constraints hold it at 1
VIEWS_BAD_FAULT_gds_label = GDS has no label of pin s_axi_awvalid on M[0-9]
VIEWS_BAD_PARTS_sdc_mode = sdc

# the check that bad copy $(1) is meant for
views_bad_check = $(if $(filter gds_label,$(1)),$(call views_gds_check,$(VIEWS_DIR)/bad/$(1)),\
  $(call views_check,$(VIEWS_DIR)/bad/$(1),$(or $(VIEWS_BAD_PARTS_$(1)),lef liberty)))

# Run the check on bad copy $(1), which must fail with its own fault.
define views_bad_case
	@python3 $(PROJECT_ROOT)/tests/cases/views_bad.py $(1) $(VIEWS_DIR) $(VIEWS_DIR)/bad/$(1)
	@if ( $(call views_bad_check,$(1)) ) > $(VIEWS_DIR)/bad/$(1)/check.log 2>&1; then \
	  echo "views-bad: $(1) passed the check, which must fail"; exit 1; \
	elif ! grep -q "FAULT $(VIEWS_BAD_FAULT_$(1))" $(VIEWS_DIR)/bad/$(1)/check.log; then \
	  tail -5 $(VIEWS_DIR)/bad/$(1)/check.log; echo "views-bad: $(1) failed the check, but not with its own fault"; exit 1; \
	else \
	  echo "views-bad: $(1) failed the check, as it must: $$(grep -m1 "FAULT $(VIEWS_BAD_FAULT_$(1))" $(VIEWS_DIR)/bad/$(1)/check.log)"; \
	fi

endef

views-bad: $(VIEWS_FILES)
	@rm -rf $(VIEWS_DIR)/bad
	$(foreach case,$(VIEWS_BAD_CASES),$(call views_bad_case,$(case)))

# The revision's abstract and timing models must replace the base's in the
# top with nothing else changed.
VIEWS_INTERCHANGE_BASE ?= $(VIEWS_DIR)
VIEWS_INTERCHANGE_REVISION ?= $(VIEWS_TIMEOUT_DIR)
VIEWS_INTERCHANGE = python3 $(PROJECT_ROOT)/scripts/check_interchange.py --design $(VIEWS_DESIGN) '--corners=$(VIEWS_CORNERS)'

views-interchange:
	@mkdir -p $(VIEWS_INTERCHANGE_REVISION)/logs
	@set -o pipefail; $(VIEWS_INTERCHANGE) $(VIEWS_INTERCHANGE_BASE) $(VIEWS_INTERCHANGE_REVISION) \
	  | tee $(VIEWS_INTERCHANGE_REVISION)/logs/interchange.log

# a copy of the base's views with one pin on another layer and one bus wider,
# which must fail with exactly those two faults, the pin's from whichever layer
# it lies on
VIEWS_INTERCHANGE_BAD = $(VIEWS_DIR)/bad_interchange
VIEWS_INTERCHANGE_FAULTS = 'FAULT abstract $(VIEWS_DESIGN): pin s_axi_awvalid layers M' \
  'FAULT timing model slow: bus type rx_cr_node 6 bits 5 to 0 -> 7 bits 6 to 0' 'FAIL, 2 faults'

views-interchange-bad:
	@rm -rf $(VIEWS_INTERCHANGE_BAD)
	@python3 $(PROJECT_ROOT)/tests/cases/interchange_bad.py $(VIEWS_DIR) $(VIEWS_INTERCHANGE_BAD)
	@if $(VIEWS_INTERCHANGE) $(VIEWS_DIR) $(VIEWS_INTERCHANGE_BAD) > $(VIEWS_INTERCHANGE_BAD)/interchange.log 2>&1; then \
	  echo "views-interchange-bad: the bad copy passed, which must fail"; exit 1; fi
	@for fault in $(VIEWS_INTERCHANGE_FAULTS); do \
	  if ! grep -qF "$$fault" $(VIEWS_INTERCHANGE_BAD)/interchange.log; then \
	    grep FAULT $(VIEWS_INTERCHANGE_BAD)/interchange.log; \
	    echo "views-interchange-bad: the check failed, but without: $$fault"; exit 1; fi; \
	done
	@grep -E 'FAULT|FAIL' $(VIEWS_INTERCHANGE_BAD)/interchange.log
	@echo "views-interchange-bad: the bad copy failed with its own two faults, as it must"
