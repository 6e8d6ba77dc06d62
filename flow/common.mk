# ORFS settings shared by both levels

FLOW_SCRIPTS := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Corners and threshold voltages
# LVT comes first, so taps, ties, fill and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Floorplan
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_FANOUT = 24
export SCAN_GATE_DETOUR = 10
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl
export LEVEL_BUILD_DIR = $(abspath $(WORK_HOME)/..)

# Clock tree
# LVT buffers, skew bounded so the tree builder does not spend it on
# timing, and our own routing rule on every clock net (cts_post.tcl), so
# the builder applies none. Timing repair waits for the port budgets,
# which follow the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -apply_ndr none -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_SRAM_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 20

# Spare cells
# Clusters go in once the tree is built, where a level sets
# SPARE_CLUSTER_PITCH. The reach is held 3 um below the 30 um that the
# final layout must meet, for the legalizer and the routing repair.
# A cluster gets its flip-flop only within SPARE_FLOP_REACH um of a
# clk_bist register, which keeps the leaf wires short.
export SPARE_PREFIX = spare_
export SPARE_CELLS = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CLOCK_NET = clk_bist
export SPARE_CLOCK_PIN = CLK
export SPARE_MAX_DISTANCE = 27
export SPARE_FLOP_REACH = 20

# Hold margin, in ps
# The tile's register inputs near their hold limit read the same flat in
# the top as alone (make hold-margin: 0.0 ps at most in every mode), and
# sign-off's extraction read the top's hold 2.7 ps worse than the flow's
# final report (signoff_top_3), so 4 ps are kept in hand.
export HOLD_SLACK_MARGIN = 4

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_post.tcl
# The fakeram views have no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*
