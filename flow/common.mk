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
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_FANOUT = 24
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl
export LEVEL_BUILD_DIR = $(abspath $(WORK_HOME)/..)
