# Further steps of the completion-timeout revision, run under the flow's variables

.PHONY: do-base-floorplan do-2_4_floorplan_pdn_from_base do-compare-floorplan do-eco-enables do-eco-close do-eco-close-hold do-eco-scan-enable

# the base's floorplan from its final DEF, and its supply nets, shape by
# shape, from its final database
do-base-floorplan:
	mkdir -p $(BASE_FLOORPLAN_DIR) $(LOG_DIR)
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/base_supply.tcl 2>&1 | tee $(LOG_DIR)/2_0_base_supply.log; \
	  exit $${PIPESTATUS[0]}
	python3 $(PROJECT_ROOT)/scripts/base_floorplan.py $(BASE_FINAL_DEF) "$(SRAM_MASTERS)" $(FLOORPLAN_DEF)

# the grid step, with the base's grid in place of a new one
do-2_4_floorplan_pdn_from_base:
	$(OPENROAD_CMD) $(PROJECT_ROOT)/flow/supply_from_base.tcl 2>&1 | tee $(LOG_DIR)/2_4_floorplan_pdn.log; \
	  exit $${PIPESTATUS[0]}

# outline, rows, tracks, macros, taps, pins, keep-outs and grid of a DEF against the base's
do-compare-floorplan:
	python3 $(PROJECT_ROOT)/scripts/compare_floorplan.py $(BASE_FINAL_DEF) $(CHECK_DEF) "$(SRAM_MASTERS)" "$(TAP_CELL_NAME)"

# The gates that serve only a late clock gate enable, moved next to the gate
# on the repaired database and routed again
do-eco-enables:
	$(OPENROAD_CMD) $(PROJECT_ROOT)/tools/hooks/eco_enables.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco_enables.log; exit $${PIPESTATUS[0]}

# Closing repair on the routed and repaired database: every gain that a round
# can route, with the record of the repair before it kept beside
do-eco-close:
	cp $(RECORDS)/route_timing.txt $(RECORDS)/route_timing_pre_close.txt
	$(OPENROAD_CMD) $(PROJECT_ROOT)/tools/hooks/eco_close.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco_close.log; exit $${PIPESTATUS[0]}

# The last closing repair, aiming hold at ECO_CLOSE_HOLD_MARGIN at the fast
# corner in place of ECO_HOLD_MARGIN
do-eco-close-hold:
	cp $(RECORDS)/route_timing.txt $(RECORDS)/route_timing_pre_hold.txt
	ECO_HOLD_MARGIN=$(ECO_CLOSE_HOLD_MARGIN) $(OPENROAD_CMD) $(PROJECT_ROOT)/tools/hooks/eco_close.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_2_eco_close_hold.log; exit $${PIPESTATUS[0]}

# Transition and load of the scan enable's tree, which the functional
# constraints hold constant, judged and repaired with scan_en free on the
# closed database
do-eco-scan-enable:
	cp $(RECORDS)/route_timing.txt $(RECORDS)/route_timing_pre_scan_enable.txt
	$(OPENROAD_CMD) $(PROJECT_ROOT)/tools/hooks/eco_scan_enable.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco_scan_enable.log; \
	  exit $${PIPESTATUS[0]}
