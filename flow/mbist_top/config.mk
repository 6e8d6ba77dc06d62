# ORFS settings of mbist_top

export DESIGN_NAME = mbist_top
export DESIGN_NICKNAME = mbist_top

SRAM_NAMES = fakeram_256x128
SRAM_LIBS = $(SRAM_NAMES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
# The tile's views come from make tile-abstract, in TILE_VIEWS_DIR.
SLOW_MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib
FAST_MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_fast.lib
MACRO_LEFS = $(SRAM_NAMES:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_VIEWS_DIR)/mbist_tile.lef
# The GDS is merged with the routed tile's own.
export ADDITIONAL_GDS = $(TILE_VIEWS_DIR)/../final.gds

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_SCRIPTS := $(FLOW_SCRIPTS)/mbist_top

export MAX_ROUTING_LAYER = M7
export CLOCK_NDR_LAYERS = M5:M7

# Outline
# The width is the tile row's. The height leaves the standing capture
# SRAMs 1.8 um below the tiles, because turned SRAMs have no pin access
# (runs/floorplan_study_1.rst).
export DIE_AREA = 0 0 575.5 173.7
export CORE_AREA = 1.08 1.08 574.42 172.62

# Tiles stand along the north edge with plain channels between them. The
# capture SRAMs stand along the south edge either side of the crossbar's
# region, each facing a column with its merge buffer.
export PARTITION_MASTERS = mbist_tile
export TILE_CHANNEL = 10.0
export MERGE_COLUMN_WIDTH = 30.0
export CROSSBAR_REGION_WIDTH = 120.0
export CROSSBAR_REGION_OFFSET = 0.0

# Merge buffers stand in the column of their capture SRAM, the crossbar's
# ports in a region of CROSSBAR_REGION_WIDTH on the centre line, and the
# clk_host logic and reset synchronizers in a corner region of
# HOST_CORNER_SIZE (width, height) at the south-west. MERGE_PATTERN picks a
# merge buffer's cells, with its capture bank's registers (its pointer and
# flags, their read-back copies and the unload word and select), and their
# bank number from the flat netlist, and CROSSBAR_PATTERN the crossbar
# ports' registers.
export MERGE_PATTERN = ^(?:g_bank\[|u_capture_)([0-9]+)(?:\]\.u_merge)?\.
export CROSSBAR_PATTERN = ^(g_bank\[[0-9]+\]\.u_crossbar|g_input\[[0-9]+\]\.u_input_buffer|u_unload_reader|u_unload_fifo\.g_slot\[[0-9]+\])\.
export HOST_CORNER_SIZE = 100.0 40.0
# The register file stands in a column east of the crossbar's region
# (flow/mbist_top/regions.tcl).
export REGISTER_FILE_PATTERN = ^u_registers\.
export REGISTER_FILE_WIDTH = 40.0
# Each tile's read data and read valid enter the top through registers that
# stand just outside the tile at its ports (flow/source_place.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/source_place.tcl
export SOURCE_PLACE_PATTERN = ^g_answer\[[0-9]+\]\.
export SOURCE_PLACE_OFFSET = 1.0
export SOURCE_PLACE_DEPTH = 8
# The regions have done their work once the cells are placed (cts_pre.tcl).
export RELEASE_REGIONS = 1

export FOOTPRINT_TCL = $(LEVEL_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
# Routing blockages keep the top's signals off the tiles. They are drawn
# after the power grid, between its straps.
export POST_PDN_TCL = $(LEVEL_SCRIPTS)/tile_blockage.tcl

# Scan chains: clock, then the scan port bits that it owns. Bits 0 to 15
# pass through the tiles in the RTL.
export SCAN_CHAINS = clk_bist:16,17,18 clk_host:19
# Once the tree is built, each chain's flip-flops are brought together by
# clock leaf (flow/scan_leaf_order.tcl), so that most hops lie within one
# leaf and take the base hold margin: the first trial of 3.1 had 1,060 hold
# buffers on hops between two leaves of one clock gate.
export SCAN_LEAF_ORDER = 1

export PLACE_DENSITY = 0.55

# Spare cells: clusters on a 60 um grid over the south band
export SPARE_CLUSTER_PITCH = 60

# Clock tree
# The tree is built without regard to the data paths and without skew on
# purpose (-max_skew 0), because the tiles' registers, which it cannot see,
# share the window of the top's own. With a skew bound the later timing
# repairs also change the tree: at a bound of 60 ps they spread the top's
# registers from 87 to 165 ps at global routing.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -apply_ndr none -max_skew 0 -no_timing
# The tree is padded after it is built (clock_padding.tcl): the tile clock
# pins so that the farthest tile flip-flop sees the insertion delay of the
# specification (ps, slow corner) while the tiles' registers stay in the
# window of the top's own, then the root if the tree is still short. The
# padding is judged on placement estimates. With the extraction rules
# loaded (parasitics.tcl) they read the farthest tile flip-flop 0.8 ps
# later and 3.8 ps earlier than flat timing of the routed levels in two
# layouts (627.9 against 627.1 ps, 600.2 against 604.0 ps), so the padding
# aims 1.5 ps, rounded to 2, below the target.
export CLOCK_PADDING_TCL = $(LEVEL_SCRIPTS)/clock_padding.tcl
export CLOCK_INSERTION_TARGET = 595
export CLOCK_ESTIMATE_MARGIN = -2
export CLOCK_LEAF_WINDOW = 40
export CLOCK_LEAF_ROUNDS = 3
# Each bank's clock gates share one driver and are clocked in stages, the
# later stage a little earlier, so the registers between them need no hold
# buffers (clock_merge.tcl, runs/hold_repair_2.rst).
export CLOCK_MERGE_TCL = $(LEVEL_SCRIPTS)/clock_merge.tcl
export CLOCK_MERGE_GROUP = ^g_bank\[([0-9]+)\]\.
export CLOCK_MERGE_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_MERGE_WINDOW = 3
export CLOCK_MERGE_TAP_REACH = 60
export CLOCK_MERGE_LEADS = u_incoming_gate 6 g_entry 12 u_out_gate 18

# Coupling
# The record links, the read-back and write data of the tiles, the
# crossbar's record outputs, the capture SRAMs' address and enables and
# every net longer than 150 um are spaced on M4 to M6, and so are the scan
# ports' nets (runs/coupling_2.rst), and at 833 ps the register file's
# read-back and the unload reader's address, which the split reading left
# 14.4 and 7.9 ps short of setup. Spacing every net from 100 um instead
# took as much routing room from the clock's trunk, which came out 29 ps
# later than its tree estimate (trial_5 in runs/speed_1.rst). The crossbar's
# select nets are split by place. At 833 ps the split reading left hold up
# to 5.7 ps short on the crossbar's registers with 12 ps of margin, and a
# scan input's hop 15.3 ps short with 35 ps more (trials 3 and 4), so the
# top keeps 16 ps, and 50 ps more from the scan inputs. Hold margins go by
# path class (flow/hold_classes.tcl): 16 ps at the top's registers and on
# scan hops between clock leaves, and the base of 6 ps only at the scan
# inputs of hops within one leaf, where the wire is a few microns long and
# launch and capture share the leaf. 3.0 gave every endpoint 16 ps, and
# 3,339 of its 6,167 hold buffers stood on such hops.
export HOLD_SLACK_MARGIN = 16
export HOLD_BASE_MARGIN = 6
export COUPLING_NDR_PINS = u_tile_*/rec_data* u_tile_*/rec_valid u_tile_*/cfg_rdata* u_tile_*/cfg_rvalid \
  u_tile_*/cfg_wdata* g_bank*.u_crossbar.out_record*/QN scan_in* scan_out* \
  u_capture_*.u_sram.u_macro/addr_in* u_capture_*.u_sram.u_macro/ce_in u_capture_*.u_sram.u_macro/we_in \
  u_registers.read_data*/QN u_unload_reader.read_address*/QN
export COUPLING_NDR_SPACING = M4:M6 *2
export COUPLING_NDR_MIN_LENGTH = 150
export COUPLING_HOLD_PORTS = scan_in*
export COUPLING_HOLD_MARGIN = 50
# Paths from these ports straight into a tile's pins get their margin from
# buffers at the pin after the last repair (flow/port_hold.tcl): two trials
# of 3.1 missed split hold there by 5.5 and 7.0 ps.
export PORT_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# The input buffers' entries sit on gated leaves that part from the
# crossbar's and the tiles' high in the tree. The split reading left their
# record inputs from the tiles up to 7.6 ps short of hold with 6 ps of
# margin (trial_1) and 6.1 ps short with 18 (trial_4, flat), so they keep
# 26 ps in all. Every other register that captures a tile output (the
# tile-read stages, the busy bits) takes the same (COUPLING_HOLD_THROUGH).
export COUPLING_HOLD_SINKS = g_input[*].u_input_buffer.g_entry[*].*
export COUPLING_HOLD_THROUGH = u_tile_*/rec_data* u_tile_*/rec_valid u_tile_*/cfg_rdata* u_tile_*/cfg_rvalid \
  u_tile_*/tile_busy
export COUPLING_HOLD_SINK_MARGIN = 10

# Setup repair keeps 75 ps in hand for the couplings, which the split
# reading counts twice on late paths: release 2.1 lost up to 72.6 ps from
# 1x to split at 833 ps (runs/gap_1.rst), and with 40 ps kept, trial_3's
# register file reads lost 68 ps. The SLVT recovery keeps the same.
export SETUP_SLACK_MARGIN = 75
export VT_RECOVER_MARGIN = 75
export VT_KEEP_PORT_CONES = 0

# Port buffers and the scan enable tree, kept for sign-off's electrical
# check (flow/port_buffers.tcl, flow/global_route_post.tcl)
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_REPAIR = 1

export SELECT_REPEATER_ENDPOINTS = g_bank*.u_crossbar.out_record*
# Repair leaves the repeaters of a long run at the least drive that meets
# setup with the couplings counted once, and the split reading then broke
# on such runs (the unload reader's address to capture SRAM 2). On the
# worst setup path into each endpoint that runs 100 um or more, every
# repeater that drives 40 um or more gets at least x4 and every gate x2.
export COUPLING_DRIVE_PATH_LENGTH = 100
export COUPLING_DRIVE_NET_LENGTH = 40
export COUPLING_DRIVE_REPEATER = 4
export COUPLING_DRIVE_GATE = 2

# Long wires into the south band's far ends left six pins of the routed
# trial over the slow corner's slew limit, so the repair at global route
# aims 25% below it.
export SLEW_MARGIN = 25

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl
