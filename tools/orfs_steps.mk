# Further steps, run under the flow's variables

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
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco.log; exit $${PIPESTATUS[0]}

# route targets on the routed DEF, read by OpenROAD itself
do-check-route:
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_route.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_route.log; exit $${PIPESTATUS[0]}
