# ORFS settings of mbist_tile

export DESIGN_NAME = mbist_tile
export DESIGN_NICKNAME = mbist_tile

MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
SLOW_MACRO_LIBS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
FAST_MACRO_LIBS = $(SLOW_MACRO_LIBS)
MACRO_LEFS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_SCRIPTS := $(FLOW_SCRIPTS)/mbist_tile

export MAX_ROUTING_LAYER = M6
export CLOCK_NDR_LAYERS = M5:M6

# Outline
# The outline of release 2.0 (135.826 x 85.701 um, 11,640 um2), which the
# top's tile row and the chip's floorplan take as fixed. It was sized at
# RTL freeze from 47.5% of the synthesized cells and SRAMs on a 1.6:1 core.
export DIE_AREA = 0 0 135.826 85.701
export CORE_AREA = 1.08 1.08 134.73 84.51

export FOOTPRINT_TCL = $(LEVEL_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl

# Scan chains: clock, then the scan port bits that it owns
export SCAN_CHAINS = clk_bist:0,1,2,3

export PLACE_DENSITY = 0.62

# Coupling at the link inputs
# The link inputs' hold budget of 0 ps takes the capturing leaf's coupling in
# full, so their port nets are spaced, the configuration registers' clock
# leaves more so, and their hold repair keeps 30 ps more margin
# (runs/coupling_2.rst). At 833 ps, 12 ps left cfg_addr[4] 3.4 ps short in
# the split reading and 20 ps left cfg_write 2.0 ps short (runs/speed_1.rst).
export COUPLING_NDR_PINS = cfg_addr* cfg_write cfg_wdata*
export COUPLING_NDR_SPACING = M4:M6 *2
export COUPLING_HOLD_PORTS = cfg_addr* cfg_write cfg_wdata*
export COUPLING_HOLD_MARGIN = 30
export COUPLING_CLOCK_SINKS = u_config.*
export COUPLING_CLOCK_NDR_SPACING = M5:M6 *4
export COUPLING_CLOCK_LEVELS = 2

# The split reading of the coupling bound left a scan hop between two FIFO
# entries' gates 0.1 ps short, so the tile's hold repair keeps 2 ps more
# than the flow's margin.
export HOLD_SLACK_MARGIN = 6

# Setup repair keeps 20 ps in hand for the couplings, which the split
# reading of the bound counts twice on late paths.
export SETUP_SLACK_MARGIN = 20

# SLVT recovery after global routing keeps the same 20 ps, and leaves the
# link registers and their cones alone, because their budgets only
# estimate the top's side.
export VT_RECOVER_MARGIN = 20
export VT_KEEP_PORT_CONES = 1

# Spare cells: 24 clusters, 1.1% of the cells
export SPARE_CLUSTER_PITCH = 25
