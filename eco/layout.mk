# ECO 1 on the routed top
# The stage starts from the top's routed database as the flow builds it
# and writes everything into a folder of its own, so the 1.0 top stays
# where it is and no check reads it by mistake.

ECO_DIR := $(BUILD)/mbist_top_eco1
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/mbist_top/base
ECO_START := $(mbist_top_RESULTS)/6_final.odb
ECO_ROUTE_MARGIN := 15
ECO_LEFS := $(TOP_LEFS)
ECO_SCRIPTS := eco/top_status_edit.tcl eco/route_patch.tcl eco/splice_nets.py eco/finish_patch.tcl

# The final steps of the flow, run on the ECO's routed database
ECO_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_SRC)/mbist_top/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(ECO_DIR)/orfs SYNTH_NETLIST_FILES=$(FLOW_ROOT)/$(TOP_DIR)/synth.v \
  SDC_FILE=$(FLOW_ROOT)/$(TOP_SDC) LEVEL_SDC=$(FLOW_ROOT)/$(TOP_SDC) TILE_VIEWS_DIR=$(FLOW_ROOT)/$(TILE_VIEWS_DIR) \
  ROUTER_SETTINGS_TCL=$(FLOW_ROOT)/$(TOP_ROUTER_SETTINGS) BUMP_PITCH=$(BUMP_PITCH)

ECO_ENV = ECO_OUT=$(ECO_LAYOUT) ECO_START_ODB=$(ECO_START) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) \
  ECO_LEFS='$(ECO_LEFS)' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5

$(ECO_DIR)/layout.stamp: FORCE $(TOP_DIR)/final.def
	$(call write_stamp,$@,$(TOP_DIR)/final.def $(TOP_DIR)/route.stamp $(ECO_SCRIPTS),$(ECO_ROUTE_MARGIN))

$(ECO_DIR)/final.def: $(ECO_DIR)/layout.stamp
	@echo "ECO 1 on the routed top"
	@rm -rf $(ECO_LAYOUT) $(ECO_DIR)/orfs
	@mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS)
	@$(ECO_ENV) $(PNR_CMD) eco/top_status_edit.tcl > $(ECO_LAYOUT)/edit.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/edit.log)
	@grep -h "FLW-097[5-8]" $(ECO_LAYOUT)/edit.log
	@$(ECO_ENV) $(PNR_CMD) eco/route_patch.tcl > $(ECO_LAYOUT)/route.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/route.log)
	@grep -h "FLW-098[014]\|DRT-0199" $(ECO_LAYOUT)/route.log | tail -4
	@python3 eco/splice_nets.py --edited $(ECO_LAYOUT)/edit.def --routed $(ECO_LAYOUT)/route.def \
	  --nets $(ECO_LAYOUT)/patch_nets.txt --out $(ECO_LAYOUT)/spliced.def
	@$(ECO_ENV) $(PNR_CMD) eco/finish_patch.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/finish.log)
	@grep -h "DRT-9905\|DRT-0199" $(ECO_LAYOUT)/finish.log
	@cp $(ECO_LAYOUT)/5_route.odb $(ECO_RESULTS)/5_route.odb
	@cp $(mbist_top_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@$(ECO_ORFS) do-finish do-gds > $(ECO_DIR)/finish.log 2>&1 || $(call show_failure,$(ECO_DIR)/finish.log)
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	@cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	@cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	@cp $(ECO_RESULTS)/6_final.def $@
	@cat $(ECO_DIR)/6_final_summary.txt

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/final.def


# The project's checks on the ECO'd top
# Each reads the ECO's folder, and says so, because the 1.0 top still lies
# where the plain targets look.
.PHONY: eco-clock-check eco-flat-timing eco-flat-timing-run eco-tile-exposure eco-scan-sim eco-targets

eco-clock-check: $(ECO_DIR)/final.def
	@echo "clock targets of both levels, flat, on $(ECO_DIR)"
	$(call clock_check,slow,$(SLOW_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/clock_check_slow.log)
	$(call clock_check,fast,$(FAST_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/clock_check_fast.log)

eco-flat-timing: $(ECO_DIR)/final.def
	@echo "setup and hold of both levels, flat, on $(ECO_DIR)"
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-flat-timing-run FLAT_MODE=$$mode || status=1; \
	done; exit $$status

eco-flat-timing-run:
	$(call flat_timing,$(FLAT_MODE),slow,$(SLOW_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/flat_timing_$(FLAT_MODE)_slow.log)
	$(call flat_timing,$(FLAT_MODE),fast,$(FAST_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/flat_timing_$(FLAT_MODE)_fast.log)

eco-tile-exposure: $(ECO_DIR)/final.def $(TILE_DIR)/final.def
	@echo "top wiring over and beside the tiles, on $(ECO_DIR)/final.def"
	$(call tile_exposure,$(ECO_DIR)/final.def,$(ECO_DIR)/tile_exposure.log,EXPOSURE_MAX_NETS_OVER=0)

# The scan chains run through the changed registers, so they are shifted
# again on the ECO's netlist.
eco-scan-sim: $(ECO_DIR)/final.def
	@echo "scan shift of both levels, top netlist $(ECO_DIR)/final.v"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim \
	  SCAN_TOP_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(VERIF_DIR)/scan_eco1

ECO_SIGNOFF := $(TARGETS_SIGNOFF)/mbist_top_eco1
ECO_TARGETS_DIR := $(BUILD)/targets_eco1

eco-targets:
	@echo "targets of the tile and the ECO'd top, from $(ECO_SIGNOFF) and $(ECO_DIR)"
	@mkdir -p $(ECO_TARGETS_DIR)
	@failed=""; \
	echo "IR maps"; $(TARGETS_PYTHON)/ir_maps.py --out $(ECO_TARGETS_DIR) \
	  $(call targets_level,mbist_tile,signoff/mbist_tile.limits.toml) \
	  --level mbist_top $(ECO_SIGNOFF) signoff/mbist_top.limits.toml || failed="$$failed ir"; \
	echo "SRAM power"; $(TARGETS_PYTHON)/sram_power.py --out $(ECO_TARGETS_DIR)/macro_mw.toml \
	  $(call targets_level,mbist_tile,signoff/mbist_tile.toml) \
	  --level mbist_top $(ECO_SIGNOFF) signoff/mbist_top_eco1.toml || failed="$$failed sram"; \
	echo "Vt mix"; $(TARGETS_PYTHON)/vt_mix.py --def $(TILE_DIR)/final.def --def $(ECO_DIR)/final.def \
	  || failed="$$failed vt"; \
	echo "Floorplan"; $(TARGETS_PYTHON)/floorplan.py $(TARGETS_LEFS:%=--lef %) \
	  --lef $(TILE_VIEWS_DIR)/mbist_tile.lef --tile-placed $(TILE_DIR)/3_place.def \
	  --tile $(TILE_DIR)/final.def --top $(ECO_DIR)/final.def || failed="$$failed floorplan"; \
	echo "Virus duties"; $(TARGETS_PYTHON)/virus_duties.py $(TARGETS_SIGNOFF)/mbist_tile/report.json \
	  $(ECO_SIGNOFF)/report.json || failed="$$failed virus"; \
	if [ -n "$$failed" ]; then echo "targets FAILED:$$failed"; exit 1; fi; \
	echo "targets passed"

# Timing of the changed registers' inputs before and after, flat, for the
# run record. $(1) mode, $(2) corner, $(3) cell libraries, $(4) top folder
define patch_paths
	@SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS='$(3) $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)' \
	CHECK_NETLISTS='$(TILE_DIR)/final.v $(4)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	CHECK_TOP_SPEF='$(4)/final.spef' CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	  $(PNR_CMD) eco/patch_paths.tcl > $(ECO_DIR)/patch_paths.log 2>&1; \
	status=$$?; grep "read_data" $(ECO_DIR)/patch_paths.log | sed 's|^|$(notdir $(4)) |'; exit $$status
endef

.PHONY: eco-patch-timing
eco-patch-timing: $(ECO_DIR)/final.def
	@for mode in $(FLAT_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-patch-timing-run FLAT_MODE=$$mode || exit 1; \
	done

.PHONY: eco-patch-timing-run
eco-patch-timing-run:
	$(call patch_paths,$(FLAT_MODE),slow,$(SLOW_CELL_LIBS),$(TOP_DIR))
	$(call patch_paths,$(FLAT_MODE),slow,$(SLOW_CELL_LIBS),$(ECO_DIR))
	$(call patch_paths,$(FLAT_MODE),fast,$(FAST_CELL_LIBS),$(TOP_DIR))
	$(call patch_paths,$(FLAT_MODE),fast,$(FAST_CELL_LIBS),$(ECO_DIR))

# Picture of the patch's region, drawn by OpenROAD from the ECO's DEF
.PHONY: eco-image
eco-image: $(ECO_DIR)/final.def
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$(ECO_DIR)/final.def \
	IMAGE_NETS=$(ECO_LAYOUT)/patch_nets.txt IMAGE_PNG=$(ECO_DIR)/patch.png \
	  openroad -gui -no_init -exit eco/patch_image.tcl > $(ECO_DIR)/image.log 2>&1 \
	  || $(call show_failure,$(ECO_DIR)/image.log)
	@echo "wrote $(ECO_DIR)/patch.png"
