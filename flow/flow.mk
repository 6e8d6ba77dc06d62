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

# $(1) level, $(2) constraints, $(3) further ORFS settings, $(4) further floorplan inputs
define layout_rules
$(1)_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_SRC)/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(BUILD)/$(1)/orfs SYNTH_NETLIST_FILES=$(FLOW_ROOT)/$(BUILD)/$(1)/synth.v \
  SDC_FILE=$(FLOW_ROOT)/$(2) $(3)
$(1)_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_LOGS = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(4)
	$$(call write_stamp,$$@,$(BUILD)/$(1)/synth.v $(2) $(4) $(FLOW_SRC)/common.mk $(FLOW_SRC)/util.tcl \
	  $(FLOW_SRC)/floorplan_pre.tcl $(FLOW_SRC)/scan_swap.tcl $(FLOW_SRC)/write_def.tcl \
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
	  $(FLOW_SRC)/report_stage.tcl $(FLOW_SRC)/global_place_post.tcl $(FLOW_SRC)/detail_place_post.tcl)

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/place.stamp
	@echo "placement of $(1)"
	@rm -f $$($(1)_RESULTS)/3_*
	@$$($(1)_ORFS) do-place > $(BUILD)/$(1)/place.log 2>&1 || $$(call show_failure,$(BUILD)/$(1)/place.log)
	$$(call write_defs,$(1),3_3_place_gp 3_place)
	@grep -h "GPL-1019" $$($(1)_LOGS)/3_3_place_gp.log | tail -1
	@paste $(BUILD)/$(1)/3_3_place_gp_summary.txt $(BUILD)/$(1)/3_5_place_dp_summary.txt
endef

$(eval $(call layout_rules,mbist_tile,$(TILE_SDC),,))
$(eval $(call layout_rules,mbist_top,$(TOP_SDC),TILE_VIEWS_DIR=$(FLOW_ROOT)/$(TILE_VIEWS_DIR),$(TILE_VIEWS)))


# Abstract of the placed tile
# A LEF and one Liberty view per corner (slow, typical, fast), each written
# in a session of its own.
$(TILE_DIR)/abstract.stamp: FORCE $(TILE_DIR)/3_place.def
	$(call write_stamp,$@,$(TILE_DIR)/place.stamp $(TILE_DIR)/3_place.def $(TILE_SDC) \
	  $(FLOW_SRC)/write_abstract.tcl)

# $(1) corner, $(2) its Liberty files, $(3) further settings
define write_tile_view
	@VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_ODB=$(mbist_tile_RESULTS)/3_place.odb VIEW_SDC=$(TILE_SDC) \
	VIEW_NAME=mbist_tile VIEW_OUT=$(TILE_VIEWS_DIR) SDC_SKIP_DRIVERS=1 PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	  $(PNR_CMD) $(FLOW_SRC)/write_abstract.tcl > $(TILE_VIEWS_DIR)/abstract_$(1).log 2>&1 \
	  || $(call show_failure,$(TILE_VIEWS_DIR)/abstract_$(1).log)
endef

$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	@echo "abstract of mbist_tile"
	@mkdir -p $(TILE_VIEWS_DIR)
	$(call write_tile_view,slow,$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS),VIEW_LEF=$(TILE_VIEWS_DIR)/mbist_tile.lef)
	$(call write_tile_view,typical,$(TYPICAL_CELL_LIBS) $(TILE_MACRO_LIBS),)
	$(call write_tile_view,fast,$(FAST_CELL_LIBS) $(TILE_MACRO_LIBS),)


# Floorplan and scan targets
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_LEFS := $(CELL_LEFS) $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)
TOP_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS_DIR)/mbist_tile.lef

# $(1) level, $(2) LEF files, $(3) DEF, $(4) synthesis area report, $(5) log
define check_floorplan
	@echo "floorplan check of $(1) on $(3)"
	@CHECK_LEVEL=$(1) CHECK_DEF=$(3) CHECK_LEFS='$(2)' \
	CHECK_SETTINGS='$(FLOW_SRC)/common.mk $(FLOW_SRC)/$(1)/config.mk' CHECK_SYNTH_AREA=$(4) \
	  $(PNR_CMD) $(FLOW_SRC)/check_floorplan.tcl > $(or $(5),$(BUILD)/$(1)/check_floorplan.log) 2>&1; \
	status=$$?; grep -v "^generated-by\|^read\|^\[" $(or $(5),$(BUILD)/$(1)/check_floorplan.log); exit $$status
endef

.PHONY: tile-check top-check floorplan-check-case
tile-check: $(TILE_DIR)/3_place.def
	$(call check_floorplan,mbist_tile,$(TILE_LEFS),$<,$(TILE_DIR)/synth_area.rpt)
top-check: $(TOP_DIR)/3_place.def
	$(call check_floorplan,mbist_top,$(TOP_LEFS),$<,$(TOP_DIR)/synth_area.rpt)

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
	$(call check_floorplan,mbist_tile,$(TILE_LEFS),tests/cases/floorplan_tile_bad.def,tests/cases/floorplan_tile_bad_area.rpt,$(CHECK_CASE_LOG))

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

# Pictures, drawn by OpenROAD from the DEF
# $(1) level, $(2) LEF files
define save_image
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(2)' IMAGE_DEF=$(BUILD)/$(1)/3_place.def \
	IMAGE_PNG=$(BUILD)/$(1)/3_place.png openroad -no_init -exit $(FLOW_SRC)/save_image.tcl \
	  > $(BUILD)/$(1)/image.log 2>&1 || $(call show_failure,$(BUILD)/$(1)/image.log)
	@echo "wrote $(BUILD)/$(1)/3_place.png"
endef

.PHONY: tile-image top-image
tile-image: $(TILE_DIR)/3_place.def
	$(call save_image,mbist_tile,$(TILE_LEFS))
top-image: $(TOP_DIR)/3_place.def
	$(call save_image,mbist_top,$(TOP_LEFS))

.PHONY: tile-synth tile-floorplan tile-place tile-abstract top-synth top-floorplan top-place
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.def
tile-place: $(TILE_DIR)/3_place.def
tile-abstract: $(TILE_VIEWS)
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.def
top-place: $(TOP_DIR)/3_place.def
