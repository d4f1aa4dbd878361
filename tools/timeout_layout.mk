# Completion-timeout revision: layout from the base's final database

TIMEOUT_FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow_timeout
TIMEOUT_RESULTS = $(TIMEOUT_FLOW_BUILD)/results/asap7/rls_initiator/timeout
TIMEOUT_REPORTS = $(TIMEOUT_FLOW_BUILD)/reports/asap7/rls_initiator/timeout
TIMEOUT_RECORDS = $(TIMEOUT_FLOW_BUILD)/records
TIMEOUT_STAMPS = $(TIMEOUT_FLOW_BUILD)/stamps
TIMEOUT_BASE_DIR = $(TIMEOUT_FLOW_BUILD)/base
BASE_FINAL_ODB = $(RESULTS)/6_final.odb
TIMEOUT_FLOW_FILES = $(FLOW_FILES) $(PROJECT_ROOT)/scripts/base_floorplan.py \
  $(addprefix $(PROJECT_ROOT)/flow/,config_timeout.mk base_supply.tcl tracks_from_base.tcl macros_from_base.tcl \
  supply_from_base.tcl first_placement.tcl channel_screens.tcl channel_screens_off.tcl) \
  $(PROJECT_ROOT)/tools/timeout_steps.mk \
  $(PROJECT_ROOT)/tools/hooks/eco_enables.tcl $(PROJECT_ROOT)/tools/hooks/eco_close.tcl \
  $(PROJECT_ROOT)/tools/hooks/eco_scan_enable.tcl

# The base's flow with the revision's settings, variant and build folder. The
# cells barred are the base's.
TIMEOUT_ORFS = mkdir -p $(TIMEOUT_FLOW_BUILD) && $(MAKE) -j1 --no-print-directory -C $(TIMEOUT_FLOW_BUILD) \
  -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/orfs_steps.mk -f $(PROJECT_ROOT)/tools/timeout_steps.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_timeout.mk WORK_HOME=$(TIMEOUT_FLOW_BUILD) FLOW_VARIANT=timeout \
  FLOW_BUILD=$(TIMEOUT_FLOW_BUILD) RECORDS=$(TIMEOUT_RECORDS) SYNTH_NETLIST_FILES=$(TIMEOUT_NETLIST) \
  BASE_FINAL_DEF=$(FINAL_DEF) BASE_FINAL_ODB=$(BASE_FINAL_ODB) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(TIMEOUT_RESULTS)/1_2_yosys.v -o $(TIMEOUT_RESULTS)/1_2_yosys.sdc

.PHONY: timeout-floorplan timeout-place timeout-grt timeout-route timeout-final \
  timeout-check-floorplan timeout-check-floorplan-bad timeout-check-route

$(TIMEOUT_STAMPS)/layout.sum: FORCE
	$(call stamp,$@,$(TIMEOUT_FLOW_FILES))

# The base's final database is written with its final DEF.
$(BASE_FINAL_ODB): $(FINAL_DEF) ;

# floorplan and supply of the base's final layout
TIMEOUT_BASE_FLOORPLAN = $(TIMEOUT_BASE_DIR)/floorplan.def
$(TIMEOUT_BASE_FLOORPLAN): $(FINAL_DEF) $(BASE_FINAL_ODB) $(TIMEOUT_STAMPS)/layout.sum
	$(TIMEOUT_ORFS) do-base-floorplan

# floorplan of the base with the revision's netlist, taps and scan flops
TIMEOUT_FLOORPLAN = $(TIMEOUT_RESULTS)/2_floorplan.odb
timeout-floorplan: $(TIMEOUT_FLOORPLAN)
$(TIMEOUT_FLOORPLAN): $(TIMEOUT_NETLIST) $(TIMEOUT_BASE_FLOORPLAN) $(TIMEOUT_STAMPS)/layout.sum
	mkdir -p $(TIMEOUT_RESULTS)
	cp $(TIMEOUT_NETLIST) $(TIMEOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(TIMEOUT_RESULTS)/1_2_yosys.sdc
	cp $(TIMEOUT_NETLIST) $(TIMEOUT_RESULTS)/1_synth.v
	$(TIMEOUT_ORFS) OUTLINE_NETLIST=$(TIMEOUT_NETLIST) do-outline
	$(TIMEOUT_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn_from_base do-2_floorplan do-2_floorplan.sdc

# from placement on, the base's stages, hooks and settings
TIMEOUT_PLACED_DEF = $(TIMEOUT_FLOW_BUILD)/rls_initiator_placed.def
timeout-place: $(TIMEOUT_PLACED_DEF)
$(TIMEOUT_PLACED_DEF): $(TIMEOUT_FLOORPLAN)
	$(TIMEOUT_ORFS) do-place
	$(TIMEOUT_ORFS) PLACED_DEF=$@ STAGE_DB=3_place.odb do-write-def
	$(TIMEOUT_ORFS) STAGE_DB=3_place.odb STAGE=place do-stage-report
	$(TIMEOUT_ORFS) CHECK_DEF=$@ IMAGE_FILE=$(TIMEOUT_FLOW_BUILD)/rls_initiator_placed.png OPENROAD=$(OPENROAD) do-picture

TIMEOUT_GRT_DEF = $(TIMEOUT_FLOW_BUILD)/rls_initiator_grt.def
timeout-grt: $(TIMEOUT_GRT_DEF)
$(TIMEOUT_GRT_DEF): $(TIMEOUT_PLACED_DEF)
	$(TIMEOUT_ORFS) do-cts do-grt
	$(TIMEOUT_ORFS) PLACED_DEF=$@ STAGE_DB=5_1_grt.odb do-write-def
	$(TIMEOUT_ORFS) STAGE_DB=5_1_grt.odb STAGE=grt do-stage-report

# Detailed route, the repairs on the routed database (timing, then the scan
# enable's transition) and fill, with the router's markers and those left on
# the filled database. The DEF is written last, so that a failed report leaves
# the stage to run again.
TIMEOUT_ROUTED_DEF = $(TIMEOUT_FLOW_BUILD)/rls_initiator_routed.def
TIMEOUT_ROUTE_DRC = $(TIMEOUT_REPORTS)/5_route_drc.rpt
TIMEOUT_ROUTE_MARKERS = $(TIMEOUT_REPORTS)/5_route_markers.rpt
timeout-route: $(TIMEOUT_ROUTED_DEF)
$(TIMEOUT_ROUTED_DEF): $(TIMEOUT_GRT_DEF)
	$(TIMEOUT_ORFS) do-5_2_route
	$(TIMEOUT_ORFS) do-eco
	$(TIMEOUT_ORFS) do-eco-close
	$(TIMEOUT_ORFS) do-eco-enables
	$(TIMEOUT_ORFS) do-eco-close
	$(TIMEOUT_ORFS) do-eco-close-hold
	$(TIMEOUT_ORFS) do-eco-scan-enable
	$(TIMEOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(TIMEOUT_RECORDS)
	@echo "route: $$(grep -c 'violation type' $(TIMEOUT_ROUTE_DRC)) router DRC violations" | tee $(TIMEOUT_RECORDS)/route_markers.txt
	$(TIMEOUT_ORFS) STAGE_DB=5_route.odb MARKER_REPORT=$(TIMEOUT_ROUTE_MARKERS) \
	  SCRIPT=$(PROJECT_ROOT)/tools/hooks/route_markers.tcl do-tcl > $(TIMEOUT_FLOW_BUILD)/route_markers.log 2>&1 \
	  || { tail -20 $(TIMEOUT_FLOW_BUILD)/route_markers.log; exit 1; }
	grep "^route markers:" $(TIMEOUT_FLOW_BUILD)/route_markers.log | tee -a $(TIMEOUT_RECORDS)/route_markers.txt
	$(TIMEOUT_ORFS) STAGE_DB=5_route.odb STAGE=route do-stage-report
	cat $(TIMEOUT_RECORDS)/route_markers.txt >> $(TIMEOUT_RECORDS)/route.txt
	$(TIMEOUT_ORFS) PLACED_DEF=$@ STAGE_DB=5_route.odb do-write-def

TIMEOUT_FINAL_DEF = $(TIMEOUT_RESULTS)/6_final.def
TIMEOUT_FINAL_GDS = $(TIMEOUT_RESULTS)/6_final.gds
timeout-final: $(TIMEOUT_FINAL_GDS)
$(TIMEOUT_FINAL_DEF): $(TIMEOUT_ROUTED_DEF)
	$(TIMEOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(TIMEOUT_FINAL_GDS): $(TIMEOUT_FINAL_DEF)
	$(TIMEOUT_ORFS) do-gds

# floorplan and scan targets on the placed design, with the revision's
# limit, and the floorplan against the base's
timeout-check-floorplan: $(TIMEOUT_PLACED_DEF)
	$(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_PLACED_DEF) do-compare-floorplan
	$(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_PLACED_DEF) OPENROAD=$(OPENROAD) do-check-floorplan

# Both checks on bad inputs, each of which must fail: the outline record of a
# netlist just over the limit, and a copy with one bank macro moved one site east.
timeout-check-floorplan-bad: $(TIMEOUT_PLACED_DEF)
	! ( $(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_PLACED_DEF) OPENROAD=$(OPENROAD) \
	  OUTLINE_FILE=$(PROJECT_ROOT)/tests/cases/timeout_outline_over.mk do-check-floorplan \
	  > $(TIMEOUT_FLOW_BUILD)/check_floorplan_bad.log 2>&1 )
	grep "^FAIL utilization" $(TIMEOUT_FLOW_BUILD)/check_floorplan_bad.log
	@echo "timeout-check-floorplan-bad: the floorplan check failed on the netlist over the limit, as it must"
	python3 $(PROJECT_ROOT)/tests/cases/move_macro.py $(TIMEOUT_PLACED_DEF) $(TIMEOUT_FLOW_BUILD)/bad_macro.def \
	  'u_reassembly_buffer.g_bank\[2\].g_macro\[1\].u_ram.u_macro' 54
	! ( $(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_FLOW_BUILD)/bad_macro.def do-compare-floorplan \
	  > $(TIMEOUT_FLOW_BUILD)/compare_floorplan_bad.log 2>&1 )
	grep "^FAIL macros" $(TIMEOUT_FLOW_BUILD)/compare_floorplan_bad.log
	@echo "timeout-check-floorplan-bad: the comparison with the base failed on the moved macro, as it must"

# the floorplan against the base's, and the route targets on the routed
# design with the markers left after the repair
timeout-check-route: $(TIMEOUT_ROUTED_DEF)
	$(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_ROUTED_DEF) do-compare-floorplan
	$(TIMEOUT_ORFS) CHECK_DEF=$(TIMEOUT_ROUTED_DEF) ROUTE_DRC_REPORT=$(TIMEOUT_ROUTE_MARKERS) \
	  ROUTE_TIMING_RECORD=$(TIMEOUT_RECORDS)/route_timing.txt CHECK_SPEF=$(TIMEOUT_FLOW_BUILD)/route_check.spef \
	  OPENROAD=$(OPENROAD) do-check-route

# clock skew and the crossings' slack on the revision's routed and extracted
# design at both corners, as the base's clock-report
.PHONY: timeout-clock-report
timeout-clock-report: $(TIMEOUT_ROUTED_DEF)
	$(TIMEOUT_ORFS) STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc STAGE_PARASITICS=extracted STAGE=route \
	  REPORT_CORNER=slow SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl do-tcl
	$(TIMEOUT_ORFS) STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc STAGE_PARASITICS=extracted STAGE=route \
	  REPORT_CORNER=fast SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl do-tcl

# Scan shift through every chain and the four-state reset run on the
# revision's final netlist, with the chains as strung again after its clock
# tree, in a build folder of its own; each with its bad input, which must fail.
TIMEOUT_GATESIM_BUILD = $(PROJECT_ROOT)/build/gatesim_timeout
.PHONY: timeout-gatesim
timeout-gatesim: $(TIMEOUT_FINAL_DEF)
	$(MAKE) -j1 scan-sim scan-sim-bad xsim xsim-bad GATESIM_DEF=$(TIMEOUT_FINAL_DEF) \
	  GATESIM_BUILD=$(TIMEOUT_GATESIM_BUILD) GATESIM_CHAINS=$(TIMEOUT_RESULTS)/scan_order.tsv
