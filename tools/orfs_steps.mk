# Further steps, run under the flow's variables

# laypnr's own settings for the stages of OpenROAD-flow-scripts. This file is
# read after flow/config.mk, so these take the place of any there.
# Estimates at every stage foretell extraction from the kit's rules.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/hooks/estimates.tcl
# After the tree, the buffers behind the input ports are kept (flow/port_buffers.tcl).
export PORT_BUFFER_RULES_TCL = $(PROJECT_ROOT)/tools/hooks/port_buffers.tcl
# The tree: skew bounded, and the latencies that flow/pre_cts.tcl sets on the
# SRAM clock pins built as skew and then removed from the constraints.
export CTS_ARGS = -max_skew $(CLOCK_TREE_SKEW_MAX) -latency_as_skew -buf_list {$(CLOCK_TREE_BUFFERS)}

.PHONY: do-outline do-write-def do-stage-report do-check-floorplan

do-outline:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/outline.tcl 2>&1 | tee $(LOG_DIR)/2_0_outline.log

do-write-def:
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/write_def.tcl 2>&1 | tee $(LOG_DIR)/write_def.log

do-stage-report:
	mkdir -p $(RECORDS)
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/stage_report.tcl 2>&1 | tee $(LOG_DIR)/$(STAGE)_report.log

# The check reads the DEF in OpenROAD itself, which also draws the picture.
do-check-floorplan:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  $(PROJECT_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

do-picture:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/picture.tcl 2>&1 | tail -5

# any script of one's own under the flow's variables, as SCRIPT=path
do-tcl:
	$(OPENROAD_CMD) $(SCRIPT)

# timing repair on the routed database, from the router's own result
do-eco:
	cp $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route_pre_eco.odb
	$(OPENROAD_CMD) $(PROJECT_ROOT)/tools/hooks/eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco.log; exit $${PIPESTATUS[0]}

# route targets on the routed DEF, read by OpenROAD itself
# The slow session extracts, and the fast one times its SPEF, one corner each.
CHECK_CORNERS ?= slow fast
do-check-route:
	@set -e; for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner ROUTE_CHECK_RECORD=$(RECORDS)/route_check_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_route.tcl 2>&1 \
	    | tee $(LOG_DIR)/check_route_$$corner.log; test $${PIPESTATUS[0]} -eq 0; \
	done
