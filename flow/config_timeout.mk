# OpenROAD-flow-scripts settings for rls_initiator_timeout

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan of the base's final layout: outline, rows, tracks, pins, macros
# and keep-outs from its DEF, taps from the stock step, and the power grid
# from its database in place of the grid step
export DIE_AREA =
export CORE_AREA =
export BASE_FLOORPLAN_DIR = $(FLOW_BUILD)/base
export FLOORPLAN_DEF = $(BASE_FLOORPLAN_DIR)/floorplan.def
export BASE_SUPPLY_FILE = $(BASE_FLOORPLAN_DIR)/supply.txt
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros_from_base.tcl

# The platform names its own track script after this file is read, and that
# script would add a second pattern to every layer of the base's tracks.
override export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks_from_base.tcl

# The first placement is run by its hook, because the stage skips it when a
# floorplan DEF is given; the port regions come first as in the base.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/first_placement.tcl

# utilization: the revision's limit in the frozen outline, not the base's target
export UTILIZATION_RULE = limit

# Hold pads drive only the loads that miss hold. Padding a port's whole net
# also delayed the clock gate enables behind rx_rd_valid and s_axi_rready,
# which have no hold miss, since a gate's clock comes from the middle of the
# tree: they were the worst setup paths of the revision's routed run T2
# (the revision's layout record).
export PORT_HOLD_PAD_SCOPE = load
