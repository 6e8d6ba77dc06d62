# Synthesis and layout of mbist_tile and mbist_top

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD ?= build
FLOW_SRC := flow
FLOW_ROOT := $(CURDIR)

TILE_FILE_LISTS ?= rtl/files_tile.f
TOP_FILE_LISTS ?= $(FLOW_SRC)/mbist_top/files.f
TILE_SDC ?= constraints/mbist_tile.sdc
TOP_SDC ?= constraints/mbist_top.sdc

TILE_DIR := $(BUILD)/mbist_tile
TOP_DIR := $(BUILD)/mbist_top

# Libraries
# The same cell groups and releases as the platform's own lists
VT_TYPES := LVT RVT SLVT
CELL_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib \
  SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,$(VT_TYPES),$(foreach group,$(CELL_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
SLOW_CELL_LIBS := $(call corner_libs,SS)
TYPICAL_CELL_LIBS := $(call corner_libs,TT)
FAST_CELL_LIBS := $(call corner_libs,FF)

TILE_MACRO_LIBS := $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(LIB_DIR)/$(name).lib)
TOP_SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib
TILE_VIEWS_DIR := $(TILE_DIR)/views
TILE_VIEWS := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(TILE_VIEWS_DIR)/mbist_tile$(view))

# Cells kept out of the netlist
# Flip-flops are LVT DFFHQN only, because the scan swap maps exactly these
# to SDFH (DFFHQx4 has no scan twin). DFFASRHQN stays free for the reset
# synchronizers, which are kept out of scan. Thin cells (*xp*, *x1p*) are
# left out for routability, as the platform does.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
# The router may size scan flip-flops and clock gates, within LVT.
PNR_DONT_USE_CELLS := $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

FORCE:

# Content stamps
# Each stage keeps the hashes of its input files and its settings in a
# stamp, which is rewritten only when that content changes. A stage then
# runs again only for a change of content, whatever the file dates say.
# $(1) stamp file, $(2) input files, $(3) settings
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && printf '%s\n' $(3) ; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	 else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Sources named by a file list and the lists that it names (-f), with the lists
list_items = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^ *+/d' -e 's|^ *-f *|-f:|' -e '/^ *$$/d' $(1) 2>/dev/null)
list_sources = $(1) $(foreach item,$(call list_items,$(1)),\
  $(if $(filter -f:%,$(item)),$(call list_sources,$(patsubst -f:%,%,$(item))),$(item)))

# $(1) log file
define show_failure
{ echo "failed, see $(1)"; tail -30 $(1); exit 1; }
endef


# Synthesis
# $(1) level, $(2) file lists, $(3) constraints, $(4) macro views, $(5) black boxes
define synth_rules
$(BUILD)/$(1)/synth.stamp: FORCE $(4)
	$$(call write_stamp,$$@,$$(foreach list,$(2),$$(call list_sources,$$(list))) $(3) $(4) \
	  $(TOOLS_DIR)/synth.tcl,'$(DONT_USE_CELLS)' '$(SLOW_CELL_LIBS)' '$(5)' '$$(TOOL_VERSIONS)')

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	@SYNTH_TOP=$(1) SYNTH_FILE_LISTS='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(BUILD)/$(1) \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(4)' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' THREADS=$(THREADS) \
	  $(SYNTH_CMD) > $(BUILD)/$(1)/synth.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/synth.log)
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth.log
endef

$(eval $(call synth_rules,mbist_tile,$(TILE_FILE_LISTS),$(TILE_SDC),$(TILE_MACRO_LIBS),))
$(eval $(call synth_rules,mbist_top,$(TOP_FILE_LISTS),$(TOP_SDC),\
  $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib,))


# Layout on ORFS
# Each stage starts from the saved result of the one before, through
# ORFS's do- targets, so ORFS's own date checks play no part.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PNR_DONT_USE_CELLS)'

# $(1) level, $(2) stages
define write_defs
	@for stage in $(2); do \
	  STAGE=$$stage RESULTS=$($(1)_RESULTS) OUT=$(BUILD)/$(1) $(PNR_CMD) $(FLOW_SRC)/write_def.tcl \
	    > $(BUILD)/$(1)/write_$$stage.log 2>&1 || exit 1; \
	done
endef

# Threshold trim of a routed level (flow/vt_trim.tcl), between detailed
# routing and the final report: LVT cells that keep TRIM_MARGIN ps of setup
# slack go to RVT, for leakage and virus power. A session a mode, each from
# the routed database: func chooses, capture and shift take back what they
# find short, and func reads the list again and writes the database.
TRIM_MARGIN := 200
TRIM_GUARD := 60
TRIM_HOLD_FLOOR := 25
TRIM_MODES := func capture shift func
TRIM_INPUTS := $(FLOW_SRC)/vt_trim.tcl $(FLOW_SRC)/util.tcl
# $(1) level
define vt_trim
	@rm -f $(BUILD)/$(1)/vt_trim*
	@list=; step=0; for mode in $(TRIM_MODES); do \
	  step=$$((step + 1)); out=$(BUILD)/$(1)/vt_trim_$${step}_$$mode.txt; \
	  last=; test $$step = $(words $(TRIM_MODES)) && last=TRIM_OUT=$($(1)_RESULTS)/5_route.odb; \
	  env SIGNOFF_MODE=$$mode $${list:+TRIM_LIST_IN=$$list} TRIM_LIST_OUT=$$out $$last \
	  TRIM_IN=$(BUILD)/$(1)/5_route.odb TRIM_OUT_DIR=$(BUILD)/$(1) TRIM_SDC=$(TOP_SDC) \
	  TRIM_SLOW_LIBS='$(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' \
	  TRIM_FAST_LIBS='$(FAST_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_fast.lib' \
	  TRIM_PARTITION=mbist_tile SPARE_PREFIX=spare_ TRIM_MARGIN=$(TRIM_MARGIN) TRIM_GUARD=$(TRIM_GUARD) \
	  TRIM_HOLD_FLOOR=$(TRIM_HOLD_FLOOR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) $(FLOW_SRC)/vt_trim.tcl > $(BUILD)/$(1)/vt_trim_$$step.log 2>&1 \
	    || { echo "failed, see $(BUILD)/$(1)/vt_trim_$$step.log"; tail -30 $(BUILD)/$(1)/vt_trim_$$step.log; exit 1; }; \
	  grep -h "FLW-106[0238]" $(BUILD)/$(1)/vt_trim_$$step.log; list=$$out; \
	done; cp $$list $(BUILD)/$(1)/vt_trim.txt
endef

# Closure ECO of the routed top (flow/eco_close.tcl), after the threshold
# trim: drive strength on the worst paths of the coupling bound's split
# reading and of listed tile ports, and the spare clusters that the reach
# needs. ECO_PORTS names a tile pin and the ps by which its late arrival
# must fall: tile 0's rec_ready read 365.0 ps against its budget of
# 360 ps in the released 3.1 layout (make port-sides), so it takes those
# 5 ps and 5 more in hand.
ECO_SETUP_TARGET := 5
ECO_HOLD_FLOOR := 3
ECO_PORTS := u_tile_0/rec_ready 10
ECO_SPARE_REACH := 30
# Two kept clusters merge into one moved to a logic cell within this many
# um of every cell that only they cover, 3 um inside the reach as at the
# insertion (flow/common.mk), and a moved flip-flop takes the clock net of
# a register within ECO_FLOP_REACH um, as there
ECO_SPARE_MOVE_REACH := 27
ECO_FLOP_REACH := 20
ECO_VTS := R L
ECO_MAX_STEPS := 60
ECO_INPUTS := $(FLOW_SRC)/eco_close.tcl $(FLOW_SRC)/eco_hold.tcl $(FLOW_SRC)/util.tcl $(FLOW_SRC)/parasitics.tcl
ECO_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# $(1) level
define eco_close
	@rm -f $(BUILD)/$(1)/eco_close*
	@env SIGNOFF_MODE=func ECO_IN=$($(1)_RESULTS)/5_route.odb ECO_OUT=$(BUILD)/$(1)/5_eco.odb \
	  ECO_OUT_DIR=$(BUILD)/$(1) ECO_SDC=$(TOP_SDC) \
	  ECO_SLOW_LIBS='$(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' \
	  ECO_FAST_LIBS='$(FAST_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_fast.lib' \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_PORTS='$(ECO_PORTS)' \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_VTS='$(ECO_VTS)' ECO_MAX_STEPS=$(ECO_MAX_STEPS) \
	  ECO_SPARE_MOVE_REACH=$(ECO_SPARE_MOVE_REACH) SPARE_FLOP_REACH=$(ECO_FLOP_REACH) \
	  SPARE_CLOCK_NET=clk_bist SPARE_CLOCK_PIN=CLK \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' SPARE_PREFIX=spare_ \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) $(FLOW_SRC)/eco_close.tcl > $(BUILD)/$(1)/eco_close.log 2>&1 \
	    || { echo "failed, see $(BUILD)/$(1)/eco_close.log"; tail -30 $(BUILD)/$(1)/eco_close.log; exit 1; }
	@grep -h "FLW-1080" $(BUILD)/$(1)/eco_close.log | grep -v "target:"
	@cp $(BUILD)/$(1)/5_eco.odb $($(1)_RESULTS)/5_route.odb
endef

# Hold buffers off the worst setup paths of the routed top
# (flow/eco_hold.tcl), a round of its own after the closure ECO. Those on
# the top's 40 worst setup paths (the flat check reads the 20 worst, of
# which the tiles hold about half) go where the hold paths through them
# keep ECO_HOLD_KEEP ps over ECO_HOLD_FLOOR in the split reading without
# them. The round's estimate of that hold came 1.1 to 2.4 ps below the
# routed split reading on each of six removals (runs/closure_5.rst), so the
# keep is twice the largest of those errors.
ECO_HOLD_PATHS := 40
ECO_HOLD_KEEP := 5
# $(1) level
define eco_hold
	@rm -f $(BUILD)/$(1)/eco_hold*
	@env SIGNOFF_MODE=func ECO_IN=$($(1)_RESULTS)/5_route.odb ECO_OUT=$(BUILD)/$(1)/5_eco_hold.odb \
	  ECO_OUT_DIR=$(BUILD)/$(1) ECO_SDC=$(TOP_SDC) \
	  ECO_SLOW_LIBS='$(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' \
	  ECO_FAST_LIBS='$(FAST_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_fast.lib' \
	  ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_HOLD_PATHS=$(ECO_HOLD_PATHS) ECO_HOLD_KEEP=$(ECO_HOLD_KEEP) \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) $(FLOW_SRC)/eco_hold.tcl > $(BUILD)/$(1)/eco_hold.log 2>&1 \
	    || { echo "failed, see $(BUILD)/$(1)/eco_hold.log"; tail -30 $(BUILD)/$(1)/eco_hold.log; exit 1; }
	@grep -h "FLW-1085" $(BUILD)/$(1)/eco_hold.log
	@cp $(BUILD)/$(1)/5_eco_hold.odb $($(1)_RESULTS)/5_route.odb
endef

# $(1) level, $(2) constraints, $(3) further ORFS settings, $(4) further floorplan inputs,
# $(5) inputs of the threshold trim after detailed routing (none: no trim)
define layout_rules
$(1)_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_SRC)/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(BUILD)/$(1)/orfs SYNTH_NETLIST_FILES=$(FLOW_ROOT)/$(BUILD)/$(1)/synth.v \
  SDC_FILE=$(FLOW_ROOT)/$(2) LEVEL_SDC=$(FLOW_ROOT)/$(2) $(3)
$(1)_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_LOGS = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(4)
	$$(call write_stamp,$$@,$(BUILD)/$(1)/synth.v $(2) $(4) $(FLOW_SRC)/common.mk $(FLOW_SRC)/util.tcl \
	  $(FLOW_SRC)/floorplan_pre.tcl $(FLOW_SRC)/scan_swap.tcl $(FLOW_SRC)/write_def.tcl $(FLOW_SRC)/parasitics.tcl \
	  $$(wildcard $(FLOW_SRC)/$(1)/*),\
	  '$(PNR_DONT_USE_CELLS)' '$$(TOOL_VERSIONS)')

$(BUILD)/$(1)/2_floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	@echo "floorplan of $(1)"
	@rm -rf $(BUILD)/$(1)/orfs
	@$$($(1)_ORFS) synth > $(BUILD)/$(1)/floorplan.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/floorplan.log)
	@$$($(1)_ORFS) do-floorplan >> $(BUILD)/$(1)/floorplan.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/floorplan.log)
	$$(call write_defs,$(1),2_floorplan)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/2_floorplan.def
	$$(call write_stamp,$$@,$(BUILD)/$(1)/floorplan.stamp $(FLOW_SRC)/scan_stitch.tcl \
	  $(FLOW_SRC)/report_stage.tcl $(FLOW_SRC)/global_place_post.tcl $(FLOW_SRC)/source_place.tcl \
	  $(FLOW_SRC)/detail_place_post.tcl)

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/place.stamp
	@echo "placement of $(1)"
	@rm -f $$($(1)_RESULTS)/3_*
	@$$($(1)_ORFS) do-place > $(BUILD)/$(1)/place.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/place.log)
	$$(call write_defs,$(1),3_3_place_gp 3_place)
	@grep -h "GPL-1019" $$($(1)_LOGS)/3_3_place_gp.log | tail -1
	@paste $(BUILD)/$(1)/3_3_place_gp_summary.txt $(BUILD)/$(1)/3_5_place_dp_summary.txt

$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/3_place.def
	$$(call write_stamp,$$@,$(BUILD)/$(1)/place.stamp $(FLOW_SRC)/cts_pre.tcl $(FLOW_SRC)/cts_post.tcl \
	  $(FLOW_SRC)/spare_cells.tcl $(FLOW_SRC)/report_stage.tcl $(FLOW_SRC)/port_buffers.tcl \
	  $(FLOW_SRC)/hold_classes.tcl $(FLOW_SRC)/scan_leaf_order.tcl $$(wildcard $(FLOW_SRC)/$(1)/clock_*.tcl))

$(BUILD)/$(1)/4_cts.def: $(BUILD)/$(1)/cts.stamp
	@echo "clock tree of $(1)"
	@rm -f $$($(1)_RESULTS)/4_*
	@$$($(1)_ORFS) do-cts > $(BUILD)/$(1)/cts.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/cts.log)
	$$(call write_defs,$(1),4_cts)
	@cat $(BUILD)/$(1)/4_cts_summary.txt

$(BUILD)/$(1)/grt.stamp: FORCE $(BUILD)/$(1)/4_cts.def
	$$(call write_stamp,$$@,$(BUILD)/$(1)/cts.stamp $(FLOW_SRC)/global_route_post.tcl \
	  $(FLOW_SRC)/global_route_pre.tcl $(FLOW_SRC)/coupling_util.tcl $(FLOW_SRC)/coupling_ndr.tcl \
	  $(FLOW_SRC)/coupling_hold.tcl $(FLOW_SRC)/coupling_drive.tcl $(FLOW_SRC)/select_repeater.tcl $(FLOW_SRC)/spare_cells.tcl \
	  $(FLOW_SRC)/vt_recover.tcl $(FLOW_SRC)/hold_classes.tcl $(FLOW_SRC)/port_hold.tcl)

$(BUILD)/$(1)/5_1_grt_summary.txt: $(BUILD)/$(1)/grt.stamp
	@echo "global route of $(1)"
	@rm -f $$($(1)_RESULTS)/5_*
	@$$($(1)_ORFS) do-grt > $(BUILD)/$(1)/grt.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/grt.log)
	@grep -h "Total" $(BUILD)/$(1)/grt.log | tail -1
	@cat $$@

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/5_1_grt_summary.txt
	$$(call write_stamp,$$@,$(BUILD)/$(1)/grt.stamp $(FLOW_SRC)/final_report_post.tcl)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.stamp
	@echo "detailed route of $(1)"
	@rm -f $$($(1)_RESULTS)/5_2* $$($(1)_RESULTS)/5_3* $$($(1)_RESULTS)/5_route* $$($(1)_RESULTS)/6_*
	@$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(BUILD)/$(1)/route.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/route.log)
	@grep -h "DRT-0199" $$($(1)_LOGS)/5_2_route.log | tail -1
	@cp $$($(1)_RESULTS)/5_route.odb $$@

$(BUILD)/$(1)/finish.stamp: FORCE $(BUILD)/$(1)/5_route.odb
	$$(call write_stamp,$$@,$(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/5_route.odb $(5),\
	  $(if $(5),'trim $$(TRIM_MARGIN) $$(TRIM_GUARD) $$(TRIM_HOLD_FLOOR)' \
	  'eco $$(ECO_SETUP_TARGET) $$(ECO_HOLD_FLOOR) $$(ECO_PORTS) $$(ECO_SPARE_REACH) $$(ECO_SPARE_MOVE_REACH) $$(ECO_FLOP_REACH) $$(ECO_VTS) $$(ECO_MAX_STEPS) $$(ECO_HOLD_PATHS) $$(ECO_HOLD_KEEP) $$(ECO_FILL_CELLS)'))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/finish.stamp
	@echo "$(if $(5),threshold trim and closure ECO; )fill and GDS of $(1)"
	@rm -f $$($(1)_RESULTS)/6_*
	@cp $(BUILD)/$(1)/5_route.odb $$($(1)_RESULTS)/5_route.odb
	$(if $(5),$$(call vt_trim,$(1)))
	$(if $(5),$$(call eco_close,$(1)))
	$(if $(5),$$(call eco_hold,$(1)))
	@$$($(1)_ORFS) do-finish do-gds > $(BUILD)/$(1)/finish.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/finish.log)
	@cp $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/final.gds
	@cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final.v
	@cp $$($(1)_RESULTS)/6_final.spef $(BUILD)/$(1)/final.spef
	@cp $$($(1)_RESULTS)/6_final.def $$@
	@cat $(BUILD)/$(1)/6_final_summary.txt
endef

$(eval $(call layout_rules,mbist_tile,$(TILE_SDC),,))
# Bumps stand on a 50 um grid over the top, and each pad is 20 um wide.
BUMP_PITCH := 50.0
BUMP_PAD := 20.0

$(eval $(call layout_rules,mbist_top,$(TOP_SDC),TILE_VIEWS_DIR=$(FLOW_ROOT)/$(TILE_VIEWS_DIR) \
  ROUTER_SETTINGS_TCL=$(FLOW_ROOT)/$(TOP_ROUTER_SETTINGS) BUMP_PITCH=$(BUMP_PITCH),$(TILE_VIEWS) $(TOP_ROUTER_SETTINGS),\
  $(TRIM_INPUTS) $(ECO_INPUTS) $(TILE_VIEWS)))


# Views of the routed tile
# A LEF abstract and netlist, and for each corner (slow, typical, fast) a
# Liberty view, a SPEF and the clock latency at the registers, each corner
# written in a session of its own.
$(TILE_DIR)/abstract.stamp: FORCE $(TILE_DIR)/final.def
	$(call write_stamp,$@,$(TILE_DIR)/route.stamp $(TILE_DIR)/final.def $(TILE_SDC) \
	  $(FLOW_SRC)/write_abstract.tcl)

# $(1) corner, $(2) its Liberty files, $(3) further settings
define write_tile_view
	@VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_ODB=$(mbist_tile_RESULTS)/6_final.odb VIEW_SDC=$(TILE_SDC) \
	VIEW_NAME=mbist_tile VIEW_OUT=$(TILE_VIEWS_DIR) SDC_SKIP_DRIVERS=1 PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	  $(PNR_CMD) $(FLOW_SRC)/write_abstract.tcl > $(TILE_VIEWS_DIR)/abstract_$(1).log 2>&1 \
	  || $(call show_failure,$(TILE_VIEWS_DIR)/abstract_$(1).log)
endef

$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	@echo "views of mbist_tile"
	@rm -rf $(TILE_VIEWS_DIR)
	@mkdir -p $(TILE_VIEWS_DIR)
	$(call write_tile_view,slow,$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS),VIEW_LEF=$(TILE_VIEWS_DIR)/mbist_tile.lef)
	$(call write_tile_view,typical,$(TYPICAL_CELL_LIBS) $(TILE_MACRO_LIBS),)
	$(call write_tile_view,fast,$(FAST_CELL_LIBS) $(TILE_MACRO_LIBS),)
	@cat $(TILE_VIEWS_DIR)/*_latency.txt | grep -v "^#"


# Floorplan and scan targets
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_LEFS := $(CELL_LEFS) $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)
TOP_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS_DIR)/mbist_tile.lef

# $(1) level, $(2) LEF files, $(3) DEF, $(4) log
define check_floorplan
	@echo "floorplan check of $(1) on $(3)"
	@CHECK_LEVEL=$(1) CHECK_DEF=$(3) CHECK_LEFS='$(2)' \
	CHECK_SETTINGS='$(FLOW_SRC)/common.mk $(FLOW_SRC)/$(1)/config.mk' \
	  $(PNR_CMD) $(FLOW_SRC)/check_floorplan.tcl > $(or $(4),$(BUILD)/$(1)/check_floorplan.log) 2>&1; \
	status=$$?; grep -v "^generated-by\|^read\|^\[" $(or $(4),$(BUILD)/$(1)/check_floorplan.log); exit $$status
endef

.PHONY: tile-check top-check floorplan-check-case
tile-check: $(TILE_DIR)/3_place.def
	$(call check_floorplan,mbist_tile,$(TILE_LEFS),$<)
top-check: $(TOP_DIR)/3_place.def
	$(call check_floorplan,mbist_top,$(TOP_LEFS),$<)

# The check must miss targets on a tile with known floorplan faults, and
# only a miss counts: a check that cannot run fails here too.
CHECK_CASE_LOG := $(BUILD)/flow/check_floorplan_case.log
floorplan-check-case:
	@mkdir -p $(BUILD)/flow
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-case-run
	@grep -q "^[1-9][0-9]* of the targets missed" $(CHECK_CASE_LOG) \
	  || { echo "the floorplan check did not judge the bad case"; exit 1; }
	@echo "the floorplan check missed targets on the bad case, as it should"

.PHONY: check-case-run
check-case-run:
	$(call check_floorplan,mbist_tile,$(TILE_LEFS),tests/cases/floorplan_tile_bad.def,$(CHECK_CASE_LOG))

# Equivalence of the placed netlist with the RTL
# $(1) level, $(2) Liberty files, $(3) clocks
define equiv_check
	@echo "equivalence of $(BUILD)/$(1)/3_place.v with the RTL"
	@EQUIV_WORDS=$(BUILD)/$(1)/words.v EQUIV_LIBS='$(2)' EQUIV_CLOCKS='$(3)' THREADS=$(THREADS) \
	  $(EQUIV_CMD) $(1) $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/equiv
endef

.PHONY: tile-equiv top-equiv
tile-equiv: $(TILE_DIR)/3_place.def
	$(call equiv_check,mbist_tile,$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS),clk_bist)
top-equiv: $(TOP_DIR)/3_place.def
	$(call equiv_check,mbist_top,$(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib,clk_bist clk_host)

# Worst synthesized path of each path class of the top, from a synthesis of its own
# (build/mbist_top/paths), one "name endpoints [startpoints]" a line
define TOP_PATH_GROUPS
input_buffers g_input*
head_request g_input*.u_input_buffer.head_request*
tile_to_input g_input* u_tile_*
arbiter_to_input g_input* g_bank*.u_crossbar.first_choice*
crossbar g_bank*.u_crossbar.*
merge g_bank*.u_merge.*
unload_fifo u_unload_fifo.*
sram_to_unload u_unload_fifo.* u_capture_*
unload_reader u_unload_reader.*
config_master u_config_master.*
registers u_registers.*
endef
export TOP_PATH_GROUPS

.PHONY: top-synth-paths
top-synth-paths: $(TILE_VIEWS_DIR)/mbist_tile_slow.lib
	@mkdir -p $(TOP_DIR)/paths
	@SYNTH_TOP=mbist_top SYNTH_FILE_LISTS='$(TOP_FILE_LISTS)' SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_DIR)/paths \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' \
	SYNTH_BLACKBOXES='' SYNTH_DONT_USE='$(DONT_USE_CELLS)' THREADS=$(THREADS) SYNTH_PATH_GROUPS="$$TOP_PATH_GROUPS" \
	  $(SYNTH_PATHS_CMD) > $(TOP_DIR)/paths/synth.log 2>&1 || $(call show_failure,$(TOP_DIR)/paths/synth.log)
	@$(SYNTH_SUMMARY) $(TOP_DIR)/paths/synth.log
	@for group in $$(echo "$$TOP_PATH_GROUPS" | cut -d' ' -f1); do \
	  printf '%-18s %s\n' $$group "$$(head -1 $(TOP_DIR)/paths/synth_paths/$$group.rpt)"; done

# Equivalence of the top's RTL with the RTL of RTL_BASE, register for register, where a
# restructuring of logic must keep every register's next state and every output
RTL_BASE ?= 2eff804
RTL_EQUIV_DIR := $(BUILD)/rtl_equiv

# $(1) source tree, $(2) work folder
rtl_equiv = SYNTH_TOP=mbist_top SYNTH_FILE_LISTS='$(TOP_FILE_LISTS)' SYNTH_SDC=$(TOP_SDC) \
  SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' \
  SYNTH_BLACKBOXES='' SYNTH_DONT_USE='$(DONT_USE_CELLS)' THREADS=$(THREADS) \
  EQUIV_LIBS='$(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib' EQUIV_CLOCKS='clk_bist clk_host' \
  $(RTL_EQUIV_CMD) $(RTL_BASE) $(1) $(2)

.PHONY: top-rtl-equiv top-rtl-equiv-case
top-rtl-equiv: $(TILE_VIEWS_DIR)/mbist_tile_slow.lib
	@echo "equivalence of the top's RTL with that of $(RTL_BASE)"
	@$(call rtl_equiv,.,$(RTL_EQUIV_DIR))

# The check must find a difference in a copy of the RTL whose round-robin arbiters start one
# head later, and only "not equivalent" (exit 1) counts.
RTL_EQUIV_CASE_DIR := $(BUILD)/rtl_equiv_case
top-rtl-equiv-case: $(TILE_VIEWS_DIR)/mbist_tile_slow.lib
	@rm -rf $(RTL_EQUIV_CASE_DIR)/tree
	@mkdir -p $(RTL_EQUIV_CASE_DIR)/tree/flow
	@cp -r rtl $(RTL_EQUIV_CASE_DIR)/tree/
	@cp -r $(FLOW_SRC)/mbist_top $(RTL_EQUIV_CASE_DIR)/tree/flow/
	@sed -i 's/choice\[first_choice\] = 1.b1;/choice[first_choice + 2'"'"'d1] = 1'"'"'b1;/' \
	  $(RTL_EQUIV_CASE_DIR)/tree/rtl/top/mbist_crossbar_port.sv
	@! cmp -s rtl/top/mbist_crossbar_port.sv $(RTL_EQUIV_CASE_DIR)/tree/rtl/top/mbist_crossbar_port.sv \
	  || { echo "the bad case was not made"; exit 1; }
	@status=0; $(call rtl_equiv,$(RTL_EQUIV_CASE_DIR)/tree,$(RTL_EQUIV_CASE_DIR)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the equivalence check found the changed arbiter, as it should"; \
	else echo "the equivalence check gave exit $$status on the bad case, not 1"; exit 1; fi

# A capture bank's full flag from the carry of its pointer, proved equal to release 3.0's flag
# at every cycle by top-rtl-equiv with RTL_BASE=8837ad3 (the commit that made the change). The
# check must find a difference in a copy whose flag is set from the pointer's next value, which
# is 0x00 in the cycle after START as well, and only "not equivalent" (exit 1) counts.
FULL_EQUIV_CASE_DIR := $(BUILD)/full_equiv_case
.PHONY: top-full-equiv-case
top-full-equiv-case: RTL_BASE = 8837ad3
top-full-equiv-case: $(TILE_VIEWS_DIR)/mbist_tile_slow.lib
	@rm -rf $(FULL_EQUIV_CASE_DIR)/tree
	@mkdir -p $(FULL_EQUIV_CASE_DIR)/tree/flow
	@cp -r rtl $(FULL_EQUIV_CASE_DIR)/tree/
	@cp -r $(FLOW_SRC)/mbist_top $(FULL_EQUIV_CASE_DIR)/tree/flow/
	@sed -i 's/end else if (accept \&\& pointer_carry \&\& !wrap_mode) begin/end else if (!wrap_mode \&\& (accept ? pointer_next : pointer) == 8'"'"'d0) begin/' \
	  $(FULL_EQUIV_CASE_DIR)/tree/rtl/top/mbist_capture_bank.sv
	@! cmp -s rtl/top/mbist_capture_bank.sv $(FULL_EQUIV_CASE_DIR)/tree/rtl/top/mbist_capture_bank.sv \
	  || { echo "the bad case was not made"; exit 1; }
	@status=0; $(call rtl_equiv,$(FULL_EQUIV_CASE_DIR)/tree,$(FULL_EQUIV_CASE_DIR)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the equivalence check found the flag taken from the pointer's next value, as it should"; \
	else echo "the equivalence check gave exit $$status on the bad flag, not 1"; exit 1; fi

# Pictures of the routed levels, drawn by OpenROAD from the DEF
# $(1) level, $(2) LEF files
define save_image
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(2)' IMAGE_DEF=$(BUILD)/$(1)/final.def \
	IMAGE_PNG=$(BUILD)/$(1)/final.png openroad -no_init -exit $(FLOW_SRC)/save_image.tcl \
	  > $(BUILD)/$(1)/image.log 2>&1 || $(call show_failure,$(BUILD)/$(1)/image.log)
	@echo "wrote $(BUILD)/$(1)/final.png"
endef

.PHONY: tile-image top-image
tile-image: $(TILE_DIR)/final.def
	$(call save_image,mbist_tile,$(TILE_LEFS))
top-image: $(TOP_DIR)/final.def
	$(call save_image,mbist_top,$(TOP_LEFS))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-abstract
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.def
tile-place: $(TILE_DIR)/3_place.def
tile-cts: $(TILE_DIR)/4_cts.def
tile-grt: $(TILE_DIR)/5_1_grt_summary.txt
tile-route: $(TILE_DIR)/final.def
tile-abstract: $(TILE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.def
top-place: $(TOP_DIR)/3_place.def
top-cts: $(TOP_DIR)/4_cts.def
top-grt: $(TOP_DIR)/5_1_grt_summary.txt
top-route: $(TOP_DIR)/final.def


# Clock targets over both levels, from flat timing
# The specification's clk_bist targets: the farthest tile flip-flop sees
# 575 to 615 ps at the slow corner, and every clk_bist register of both
# levels lies within 100 ps at the slow and the fast corner.
CLOCK_TARGETS := CHECK_INSERTION='575 615' CHECK_INSERTION_CORNER=slow CHECK_SKEW_MAX=100

# $(1) corner, $(2) its cell libraries, $(3) top netlist, $(4) top SPEF, $(5) log
define clock_check
	@CHECK_CORNER=$(1) CHECK_LIBS='$(2) $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)' \
	CHECK_NETLISTS='$(TILE_DIR)/final.v $(3)' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	CHECK_TOP_SPEF='$(4)' CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef $(CLOCK_TARGETS) \
	  $(PNR_CMD) $(FLOW_SRC)/clock_check.tcl > $(5) 2>&1; \
	status=$$?; grep -v "^generated-by\|^read\|^\[" $(5); exit $$status
endef

.PHONY: clock-check clock-check-case
clock-check: $(TOP_DIR)/final.def
	@echo "clock targets of both levels, flat"
	$(call clock_check,slow,$(SLOW_CELL_LIBS),$(TOP_DIR)/final.v,$(TOP_DIR)/final.spef,$(TOP_DIR)/clock_check_slow.log)
	$(call clock_check,fast,$(FAST_CELL_LIBS),$(TOP_DIR)/final.v,$(TOP_DIR)/final.spef,$(TOP_DIR)/clock_check_fast.log)

# The check must miss its targets on the top's placed netlist, which has no
# clock tree yet, and only a miss counts.
clock-check-case: $(TOP_DIR)/3_place.def $(TILE_DIR)/final.def
	@mkdir -p $(BUILD)/flow
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-check-case-run
	@grep -q "^[1-9][0-9]* of the clock targets missed" $(BUILD)/flow/clock_check_case.log \
	  || { echo "the clock check did not judge the bad case"; exit 1; }
	@echo "the clock check missed targets on the bad case, as it should"

.PHONY: clock-check-case-run
clock-check-case-run:
	$(call clock_check,slow,$(SLOW_CELL_LIBS),$(TOP_DIR)/3_place.v,,$(BUILD)/flow/clock_check_case.log)


# Flat setup and hold over both levels in every mode, at the slow and the
# fast corner. $(1) mode, $(2) corner, $(3) cell libraries, $(4) top
# netlist, $(5) top SPEF, $(6) log
define flat_timing
	@SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS='$(3) $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)' \
	CHECK_NETLISTS='$(TILE_DIR)/final.v $(4)' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	CHECK_TOP_SPEF='$(5)' CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	  $(PNR_CMD) $(FLOW_SRC)/flat_timing.tcl > $(6) 2>&1; \
	status=$$?; grep "^ok\|^FAIL\|^Error\|missed" $(6); exit $$status
endef

FLAT_MODES = func shift capture

.PHONY: flat-timing flat-timing-case
flat-timing: $(TOP_DIR)/final.def
	@echo "setup and hold of both levels, flat"
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-run FLAT_MODE=$$mode || status=1; \
	done; exit $$status

.PHONY: flat-timing-run
flat-timing-run:
	$(call flat_timing,$(FLAT_MODE),slow,$(SLOW_CELL_LIBS),$(TOP_DIR)/final.v,$(TOP_DIR)/final.spef,$(TOP_DIR)/flat_timing_$(FLAT_MODE)_slow.log)
	$(call flat_timing,$(FLAT_MODE),fast,$(FAST_CELL_LIBS),$(TOP_DIR)/final.v,$(TOP_DIR)/final.spef,$(TOP_DIR)/flat_timing_$(FLAT_MODE)_fast.log)

# The check must fail on the top's placed netlist, which has no clock tree
# and no hold buffers yet, and only a miss counts.
flat-timing-case: $(TOP_DIR)/3_place.def $(TILE_DIR)/final.def
	@mkdir -p $(BUILD)/flow
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-case-run
	@grep -q "^[1-9][0-9]* of the flat timing checks missed" $(BUILD)/flow/flat_timing_case.log \
	  || { echo "the flat timing check did not judge the bad case"; exit 1; }
	@echo "the flat timing check missed on the bad case, as it should"

.PHONY: flat-timing-case-run
flat-timing-case-run:
	$(call flat_timing,func,fast,$(FAST_CELL_LIBS),$(TOP_DIR)/3_place.v,,$(BUILD)/flow/flat_timing_case.log)


# Bump feed points of the top for sign-off's IR drop
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/final.def
	@SOURCES_ODB=$(mbist_top_RESULTS)/6_final.odb SOURCES_OUT=$@ BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
	  $(PNR_CMD) $(FLOW_SRC)/power_sources.tcl > $(TOP_DIR)/power_sources.log 2>&1 \
	  || $(call show_failure,$(TOP_DIR)/power_sources.log)
	@grep FLW-0960 $(TOP_DIR)/power_sources.log

.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/power_sources.toml


# Hold margin of the tile: how much worse its register inputs near their
# hold limit are flat in the top than alone, at the fast corner
HOLD_NEAR_PS = 30

# $(1) mode
define hold_margin
	@SIGNOFF_MODE=$(1) HOLD_ROLE=block HOLD_BLOCK_SLACKS=$(TOP_DIR)/hold_block_$(1).txt HOLD_NEAR_PS=$(HOLD_NEAR_PS) \
	CHECK_LIBS='$(FAST_CELL_LIBS) $(TILE_MACRO_LIBS)' CHECK_BLOCK=mbist_tile CHECK_BLOCK_NETLIST=$(TILE_DIR)/final.v \
	CHECK_BLOCK_SDC=$(TILE_SDC) CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	  $(PNR_CMD) $(FLOW_SRC)/hold_margin.tcl > $(TOP_DIR)/hold_block_$(1).log 2>&1 \
	  || $(call show_failure,$(TOP_DIR)/hold_block_$(1).log)
	@SIGNOFF_MODE=$(1) HOLD_ROLE=flat HOLD_BLOCK_SLACKS=$(TOP_DIR)/hold_block_$(1).txt HOLD_NEAR_PS=$(HOLD_NEAR_PS) \
	CHECK_CORNER=fast CHECK_LIBS='$(FAST_CELL_LIBS) $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)' \
	CHECK_NETLISTS='$(TILE_DIR)/final.v $(TOP_DIR)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	CHECK_TOP_SPEF='$(TOP_DIR)/final.spef' CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	  $(PNR_CMD) $(FLOW_SRC)/hold_margin.tcl > $(TOP_DIR)/hold_flat_$(1).log 2>&1 \
	  || $(call show_failure,$(TOP_DIR)/hold_flat_$(1).log)
	@grep "^$(1) " $(TOP_DIR)/hold_flat_$(1).log
endef

.PHONY: hold-margin
hold-margin: $(TOP_DIR)/final.def
	$(call hold_margin,func)
	$(call hold_margin,shift)
	$(call hold_margin,capture)


# Top wires over and beside the tiles, from both routed DEFs
EXPOSURE_LEFS = $(TOP_LEFS) $(filter-out $(CELL_LEFS),$(TILE_LEFS))

# $(1) top DEF, $(2) log, $(3) further settings
define tile_exposure
	@EXPOSURE_LEFS='$(EXPOSURE_LEFS)' EXPOSURE_TOP_DEF=$(1) EXPOSURE_TILE_DEF=$(TILE_DIR)/final.def $(3) \
	  openroad -no_init -no_splash -exit $(FLOW_SRC)/tile_exposure.tcl > $(2) 2>&1; \
	status=$$?; grep -v "^\[INFO ODB\|^read\|^$$" $(2); exit $$status
endef

.PHONY: tile-exposure tile-exposure-case
tile-exposure: $(TOP_DIR)/final.def $(TILE_DIR)/final.def
	$(call tile_exposure,$(TOP_DIR)/final.def,$(TOP_DIR)/tile_exposure.log,EXPOSURE_MAX_NETS_OVER=0)

# The report must stop on a top without tiles (the tile's own DEF), and
# only that stop counts.
tile-exposure-case: $(TILE_DIR)/final.def
	@mkdir -p $(BUILD)/flow
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-exposure-case-run
	@grep -q "FLW-0963" $(BUILD)/flow/tile_exposure_case.log \
	  || { echo "the exposure report did not stop on the top without tiles"; exit 1; }
	@echo "the exposure report stopped on a top without tiles, as it should"

.PHONY: tile-exposure-case-run
tile-exposure-case-run:
	$(call tile_exposure,$(TILE_DIR)/final.def,$(BUILD)/flow/tile_exposure_case.log,)


# The top's side of each tile port group, flat, in func at both corners
# PORT_TILE_DIR and PORT_TOP_DIR name the routed levels to read.
PORT_TILE_DIR ?= $(TILE_DIR)
PORT_TOP_DIR ?= $(TOP_DIR)
PORT_OUT ?= $(BUILD)/flow/port_sides

.PHONY: port-sides
port-sides:
	@mkdir -p $(PORT_OUT)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(SLOW_CELL_LIBS)'; else libs='$(FAST_CELL_LIBS)'; fi; \
	  SIGNOFF_MODE=func CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)" \
	  CHECK_NETLISTS='$(PORT_TILE_DIR)/final.v $(PORT_TOP_DIR)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	  CHECK_TOP_SPEF=$(PORT_TOP_DIR)/final.spef CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(PORT_TILE_DIR)/final.spef \
	  PORT_UNCERTAINTY=$$([ $$corner = slow ] && echo 30 || echo 10) PORT_SIDES_OUT=$(PORT_OUT)/sides_$$corner.tsv \
	    $(PNR_CMD) $(FLOW_SRC)/port_sides.tcl > $(PORT_OUT)/sides_$$corner.log 2>&1 \
	    || { echo "FAIL: port sides at $$corner, see $(PORT_OUT)/sides_$$corner.log"; exit 1; }; \
	  grep "^mean\|^done" $(PORT_OUT)/sides_$$corner.log; \
	done
	python3 $(FLOW_SRC)/port_budget.py $(PORT_OUT)/sides_slow.tsv $(PORT_OUT)/sides_fast.tsv --out $(PORT_OUT)/budget.txt \
	  --budgets signoff/mbist_tile.toml --pending signoff/pending


# Leakage of each routed level at the typical corner, with and without its SLVT cells
.PHONY: vt-leakage
vt-leakage:
	@LEAKAGE_LEVEL=mbist_tile LEAKAGE_LIBS='$(TYPICAL_CELL_LIBS) $(TILE_MACRO_LIBS)' \
	LEAKAGE_ODB=$(mbist_tile_RESULTS)/6_final.odb $(PNR_CMD) $(FLOW_SRC)/vt_leakage.tcl > $(TILE_DIR)/vt_leakage.log 2>&1 \
	  || $(call show_failure,$(TILE_DIR)/vt_leakage.log)
	@LEAKAGE_LEVEL=mbist_top LEAKAGE_LIBS='$(TYPICAL_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_typical.lib' \
	LEAKAGE_ODB=$(mbist_top_RESULTS)/6_final.odb $(PNR_CMD) $(FLOW_SRC)/vt_leakage.tcl > $(TOP_DIR)/vt_leakage.log 2>&1 \
	  || $(call show_failure,$(TOP_DIR)/vt_leakage.log)
	@grep -h "^leakage" $(TILE_DIR)/vt_leakage.log $(TOP_DIR)/vt_leakage.log
