# OpenROAD-flow-scripts settings for rls_initiator

export DESIGN_NAME = rls_initiator
export DESIGN_NICKNAME = rls_initiator
export PLATFORM = asap7

# libraries: LVT leads and SLVT serves where timing needs it; SS for setup, FF for hold
export ASAP7_USE_VT = LVT SLVT
export SLVT_SHARE_MAX = 28
export CORNER = WC
export SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/rls_initiator.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export MODE_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# outline, from the synthesized area until the RTL freeze, and frozen since
# The RTL of 2b90c05 put its scan-inserted netlist at 60.86% of the free area
# in this core, 307.746 by 220.050 um (aspect 1.40, die 312.066 by 224.370 um).
export FREE_AREA_UTILIZATION = 0.61
export FREE_AREA_UTILIZATION_MAX = 0.66
export FROZEN_CORE_SIZE = 307.746 220.050
export OUTLINE_ASPECT = 1.4
export OUTLINE_ASPECT_MIN = 1.3
export CORRIDOR_MIN = 12
export CORRIDOR_MAX = 20
export CORE_MARGIN = 2.16
export OUTLINE_FILE = $(FLOW_BUILD)/outline.mk
-include $(OUTLINE_FILE)

# macros: keep-outs on pin sides; rows stop one gap short of the pinless sides
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_KEEPOUT = 2.0
export MACRO_EDGE_GAP = 0.216
export CONTEXT_STACK_GAP = 0.288
export BANK_CHANNEL_WIDTH = 13.5
export EAST_BAND_SHARE = 0.3
export BANK_PATTERN = *reassembly*
export READ_CONTEXT_PATTERN = *read_releaser*
export WRITE_CONTEXT_PATTERN = *write_retire*
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACE_HALO = 0 0

# power grid, pins and routing layers
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS = -exclude top:*
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: swap after the floorplan, stitch after the first global placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 32
export SCAN_BAND_HEIGHT = 10.8
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
# the order after the clock tree, written apart so that the tree stage can run
# again on the same placement and read the same chains
export SCAN_ORDER_FILE = $(RESULTS_DIR)/scan_order.tsv

# placement, with the port registers held at their edges from the first
# global placement on, so that the chains are stitched where they stay
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/port_regions.tcl
export PORT_BAND_WIDTH = 12

# clock tree: the constraints are read again once the tree is built
# Skew is bounded, because every scan flop's SI is fed straight from its
# neighbour's output: at 70 ps of skew, hold repair put 31,829 buffers on
# those paths.
# The tree is built of SLVT buffers, whose 50 ps less insertion shrinks the
# 5% derates on the parts of the tree that two registers do not share.
# The SRAM clock pins get their lead as a latency that the tree builds as skew
# (flow/pre_cts.tcl); the tool's options for both stand with its settings.
export CLOCK_TREE_SKEW_MAX = 20
export CLOCK_TREE_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SRAM_CLOCK_LEAD = 50
export SRAM_COUNT = 22
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STAGES_MAX = 16
export CLOCK_BALANCE_TOLERANCE = 15
export HOLD_SLACK_MARGIN = 5
# Input ports are padded once for all their registers (flow/port_hold_pads.tcl),
# with a BUFx2 taken as 8 ps at the fast corner and 20 ps at the slow one,
# and 60 ps of setup slack kept from the port.
export PORT_HOLD_PAD_CELL = BUFx2_ASAP7_75t_L
export PORT_HOLD_PAD_FAST_PS = 8
export PORT_HOLD_PAD_SLOW_PS = 20
export PORT_HOLD_SETUP_RESERVE = 60
# The base pads each port's whole net, as signed off.
export PORT_HOLD_PAD_SCOPE = port

# global route: layer capacity, then repair on the routed estimates
# Repair at global route had buffered the crossing nets until the router gave
# up (run 4, overflow from 5,994 to 60,570). With 90% of M6 kept and the die
# crossed in two cycles, the overflow before repair is about 400, and timing at
# placement misses the long crossing nets by up to 360 ps that only the
# layer-aware estimates of global route show.
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# routed database: rounds of timing repair, each routed and extracted again
# Setup aims 5 ps above zero, for the wires that the last round's routing
# moves. Hold aims 8 ps above zero at the fast corner, because flat timing at
# the top reads a block's own hold 4 to 6 ps worse than the block alone.
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8
export HOLD_TOP_MARGIN = 6

# final report: resistance of the supply layers for the drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
