# Flow targets: synthesis, floorplan, placement, global route and their checks

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_ROOT FLOW_BUILD FLOW_HOME

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
SIGNOFF ?= signoff

DESIGN_JSON = $(PROJECT_ROOT)/designs/rls_initiator.json
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
FLOW_FILES = $(addprefix $(PROJECT_ROOT)/flow/,config.mk outline.tcl macros.tcl pins.tcl pdn.tcl \
  scan_swap.tcl scan_stitch.tcl port_regions.tcl pre_cts.tcl post_cts.tcl fastroute.tcl scan_reorder.tcl final_rc.tcl \
  port_buffers.tcl output_buffers.tcl via_rc.tcl port_hold_pads.tcl) $(PROJECT_ROOT)/constraints/func.sdc \
  $(addprefix $(PROJECT_ROOT)/tools/,orfs_steps.mk hooks/eco.tcl hooks/estimates.tcl hooks/port_buffers.tcl)

STAMPS = $(FLOW_BUILD)/stamps
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rls_initiator.v
ORFS_HOME = $(FLOW_BUILD)
RESULTS = $(ORFS_HOME)/results/asap7/rls_initiator/base
PLACED_DEF = $(FLOW_BUILD)/rls_initiator_placed.def
export OPENROAD
GRT_DEF = $(FLOW_BUILD)/rls_initiator_grt.def
export RECORDS = $(FLOW_BUILD)/records

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is
# barred on the command line.
ORFS = mkdir -p $(ORFS_HOME) && $(MAKE) -j1 --no-print-directory -C $(ORFS_HOME) \
  -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/orfs_steps.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Write the checksum of files $(2) to stamp $(1) if it changed. A stage then
# reruns when the content of its inputs changes, not when their dates do.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; sha256sum $(2) | sha256sum > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place grt route final clock-report check-route check-route-bad check-route-timing-bad check-route-slew-bad early check-floorplan check-floorplan-bad FORCE

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(FUNC_SDC))

$(STAMPS)/layout.sum: FORCE
	$(call stamp,$@,$(FLOW_FILES))

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files on $(FLOW_THREADS) threads"
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl $(SYNTH_DIR) $(FLOW_THREADS) $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@mkdir -p $(RECORDS)
	@grep -E '^(cells|registers|area|worst slack|total negative)|FLOW-04[0-6]' $(SYNTH_DIR)/synth.log \
	  | tee $(RECORDS)/synth.txt
	@awk -f $(PROJECT_ROOT)/tools/vt_share.awk $(SYNTH_DIR)/cells.rpt | tee -a $(RECORDS)/synth.txt

# floorplan: outline from the synthesized area, macros, grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(STAMPS)/layout.sum
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $(RESULTS)/1_synth.v
	$(ORFS) OUTLINE_NETLIST=$(SYNTH_NETLIST) do-outline
	$(ORFS) do-1_synth do-floorplan

# placement, with the chains stitched after the first global placement
place: $(PLACED_DEF)
$(PLACED_DEF): $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(ORFS) PLACED_DEF=$(PLACED_DEF) STAGE_DB=3_place.odb do-write-def
	$(ORFS) STAGE_DB=3_place.odb STAGE=place do-stage-report
	$(ORFS) CHECK_DEF=$(PLACED_DEF) IMAGE_FILE=$(FLOW_BUILD)/rls_initiator_placed.png OPENROAD=$(OPENROAD) do-picture

# clock tree and global route
grt: $(GRT_DEF)
$(GRT_DEF): $(PLACED_DEF)
	$(ORFS) do-cts do-grt
	$(ORFS) PLACED_DEF=$(GRT_DEF) STAGE_DB=5_1_grt.odb do-write-def
	$(ORFS) STAGE_DB=5_1_grt.odb STAGE=grt do-stage-report

# detailed route and cell fill, with the router's DRC report
ROUTED_DEF = $(FLOW_BUILD)/rls_initiator_routed.def
route: $(ROUTED_DEF)
$(ROUTED_DEF): $(GRT_DEF)
	$(ORFS) do-5_2_route
	$(ORFS) do-eco
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) PLACED_DEF=$(ROUTED_DEF) STAGE_DB=5_route.odb do-write-def
	$(ORFS) STAGE_DB=5_route.odb STAGE=route do-stage-report
	@echo "route: $$(grep -c 'violation type' $(ORFS_HOME)/reports/asap7/rls_initiator/base/5_route_drc.rpt) router DRC violations" \
	  | tee -a $(RECORDS)/route.txt

# final database, DEF, netlist, reports and GDS
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_DEF = $(RESULTS)/6_final.def
final: $(FINAL_GDS)
$(FINAL_DEF): $(ROUTED_DEF)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds

# clock insertion and skew per clock, at the port registers and the SRAMs,
# and the crossings' slack: after the tree on placed wires, and on the routed
# and extracted design at both corners
clock-report: $(ROUTED_DEF)
	$(ORFS) STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_PARASITICS=placement STAGE=cts \
	  REPORT_CORNER=slow SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl do-tcl
	$(ORFS) STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc STAGE_PARASITICS=extracted STAGE=route \
	  REPORT_CORNER=slow SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl do-tcl
	$(ORFS) STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc STAGE_PARASITICS=extracted STAGE=route \
	  REPORT_CORNER=fast SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl do-tcl

# router DRC, unrouted nets, supply connection and slack on the routed design,
# failing on what signoff/pending does not list
ROUTE_DRC_REPORT = $(ORFS_HOME)/reports/asap7/rls_initiator/base/5_route_drc.rpt
check-route: $(ROUTED_DEF)
	$(ORFS) CHECK_DEF=$(ROUTED_DEF) ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) ROUTE_TIMING_RECORD=$(RECORDS)/route_timing.txt \
	  CHECK_SPEF=$(FLOW_BUILD)/route_check.spef OPENROAD=$(OPENROAD) do-check-route

# the same check on a copy with one net's wires taken out, which must fail on it
check-route-bad: $(ROUTED_DEF)
	python3 $(PROJECT_ROOT)/tests/cases/unroute_net.py $(ROUTED_DEF) $(FLOW_BUILD)/bad_route.def s_axi_awready
	! ( $(ORFS) CHECK_DEF=$(FLOW_BUILD)/bad_route.def ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
	  ROUTE_TIMING_RECORD=$(RECORDS)/route_timing.txt CHECK_SPEF=$(FLOW_BUILD)/bad_route.spef OPENROAD=$(OPENROAD) \
	  do-check-route > $(FLOW_BUILD)/check_route_bad.log 2>&1 )
	grep -q "FAIL 1 signal nets without wires" $(FLOW_BUILD)/check_route_bad.log
	@echo "check-route-bad: the check failed on the unrouted net, as it must"

# The fast session on a copy whose hold buffers are SLVT, timed with
# the good route's parasitics, must fail on hold.
check-route-timing-bad: $(ROUTED_DEF)
	@test -f $(FLOW_BUILD)/route_check.spef || { echo "check-route-timing-bad: run make check-route first"; exit 1; }
	python3 $(PROJECT_ROOT)/tests/cases/speed_hold_buffers.py $(ROUTED_DEF) $(FLOW_BUILD)/bad_timing.def
	! ( $(ORFS) CHECK_CORNERS=fast CHECK_DEF=$(FLOW_BUILD)/bad_timing.def ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
	  ROUTE_TIMING_RECORD=$(RECORDS)/route_timing.txt CHECK_SPEF=$(FLOW_BUILD)/route_check.spef \
	  RECORDS=$(FLOW_BUILD)/bad_records OPENROAD=$(OPENROAD) do-check-route > $(FLOW_BUILD)/check_route_timing_bad.log 2>&1 )
	grep -q "^FAIL hold slack .* at the fast corner" $(FLOW_BUILD)/check_route_timing_bad.log
	@echo "check-route-timing-bad: the check failed on hold with the faster hold buffers, as it must"

# The slow session on a copy whose scan enable buffers of the BUFx2 size are
# the delay cell of the same outline, a third of the drive, must fail on
# transition.
check-route-slew-bad: $(ROUTED_DEF)
	python3 $(PROJECT_ROOT)/tests/cases/weaken_scan_enable.py $(ROUTED_DEF) $(FLOW_BUILD)/bad_slew.def
	! ( $(ORFS) CHECK_CORNERS=slow CHECK_DEF=$(FLOW_BUILD)/bad_slew.def ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
	  ROUTE_TIMING_RECORD=$(RECORDS)/route_timing.txt CHECK_SPEF=$(FLOW_BUILD)/bad_slew.spef \
	  RECORDS=$(FLOW_BUILD)/bad_records OPENROAD=$(OPENROAD) do-check-route > $(FLOW_BUILD)/check_route_slew_bad.log 2>&1 )
	grep "^FAIL .* over their transition limit at the slow corner" $(FLOW_BUILD)/check_route_slew_bad.log
	@echo "check-route-slew-bad: the check failed on transition with the weak scan enable buffers, as it must"

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	$(ORFS) CHECK_DEF=$(PLACED_DEF) OPENROAD=$(OPENROAD) do-check-floorplan

# the same check on a copy with one AXI4 pin moved to the north edge, which must fail
check-floorplan-bad: $(PLACED_DEF)
	python3 $(PROJECT_ROOT)/scripts/move_pin_north.py $(PLACED_DEF) $(FLOW_BUILD)/bad_pin.def s_axi_awvalid
	! ( $(ORFS) CHECK_DEF=$(FLOW_BUILD)/bad_pin.def OPENROAD=$(OPENROAD) do-check-floorplan )
	@echo "check-floorplan-bad: the check failed on the moved pin, as it must"

# sign-off's constraint and tap checks on the placed design
early: $(PLACED_DEF)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/rls_initiator.toml --early $(PLACED_DEF) --out $(FLOW_BUILD)/early
