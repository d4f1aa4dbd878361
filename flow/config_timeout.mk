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

# Soft screens keep the global placement out of the bottom 30 um of the four
# bank channels, whose south ends are closed by the core's edge. Without them
# the read data logic of all four banks gathered at bank 1's end, its wires
# crowded M6 over the macros beside it, and detailed route left 59 markers
# there (run T8).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/channel_screens.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/channel_screens_off.tcl
export CHANNEL_SCREEN_TOP = 30
export CHANNEL_SCREEN_COUNT = 4

# utilization: the revision's limit in the frozen outline, not the base's target
export UTILIZATION_RULE = limit

# Hold pads drive each padded port's whole net, as in the base. The load
# scope (flow/port_hold_pads.tcl) halved the hold cells in run T3, but its
# global route overflowed at the bank channels' south ends as much as a run
# with whole-net pads did, and its detailed route left 58 markers there,
# where the whole-net runs T2 and T4 routed clean.
export PORT_HOLD_PAD_SCOPE = port

# After the repair on the routed database, a closing repair takes every
# gain that a round can route (tools/hooks/eco_close.tcl).
export ECO_CLOSE_ROUNDS = 3
# The last closing repair aims hold at 10 ps at the fast corner. On run T6
# the route check's session, on the extraction that sign-off reads, found
# 2.2 ps less hold at FF than the repair's own (+5.9 against +8.1 ps), below
# the top's margin of 6 ps.
export ECO_CLOSE_HOLD_MARGIN = 10

# The scan enable's tree is repaired for transition and load on the closed
# database with scan_en free, keeping this share of each limit, in percent, in
# hand. The flow's exact extraction read the worst SE pin of run T10 at
# 344.0 ps where sign-off read 329.6, so the flow's own reading is the
# stricter one, and two percent covers the fill that follows.
export ECO_SCAN_SLEW_MARGIN = 2
