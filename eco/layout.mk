# ECO 2 on the routed top of release 2.0, metal only
# The stage starts from the top's routed database as the flow builds it
# and writes everything into a folder of its own, so the 2.0 top stays
# where it is and no check reads it by mistake.

ECO_LAYOUT := $(ECO_DIR)/layout
ECO_JUDGE := $(ECO_DIR)/judge
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/mbist_top/base
ECO_START := $(mbist_top_RESULTS)/6_final.odb
ECO_ROUTE_MARGIN := 15
ECO_SCRIPTS := eco/drop_seen_edit.tcl eco/estimate_spef.py eco/route_patch.tcl eco/splice_nets.py \
  eco/finish_patch.tcl eco/patch_report.py $(FLOW_SRC)/crosstalk.tcl $(FLOW_SRC)/crosstalk_extract.tcl

# The final steps of the flow, run on the ECO's routed database
ECO_ORFS = $(mbist_top_ORFS) WORK_HOME=$(FLOW_ROOT)/$(ECO_DIR)/orfs

# The patch is routed on M2 to M4, below the clock tree's layers (M5 to
# M7). Routed up to M7, a held step's net ran 24 um on M6 beside a clock
# trunk, and the split reading lost 2.6 ps of setup and 1.2 ps of hold.
ECO_MAX_LAYER := M4
ECO_ENV = ECO_OUT=$(ECO_LAYOUT) ECO_START_ODB=$(ECO_START) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) \
  ECO_LEFS='$(TOP_LEFS)' MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(ECO_MAX_LAYER)

$(ECO_DIR)/layout.stamp: FORCE $(TOP_DIR)/final.def
	$(call write_stamp,$@,$(TOP_DIR)/final.def $(TOP_DIR)/route.stamp $(ECO_SCRIPTS),$(ECO_ROUTE_MARGIN) $(ECO_MAX_LAYER))

# Judgement before routing
# The patched netlist is timed with the couplings of the start layout,
# counted once, twice and split, and the patch's nets estimated from the
# placement (eco/estimate_spef.py). The stage stops where a reading of
# the bound breaks.
ECO_JUDGE_MODES := func shift capture

# The six timing runs go side by side, two threads each.
define eco_judge
	@for mode in $(ECO_JUDGE_MODES); do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(SLOW_CELL_LIBS)'; factor=2; else libs='$(FAST_CELL_LIBS)'; factor=0; fi; \
	  XTALK_SCOPE=top SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner XTALK_FACTOR=$$factor \
	  XTALK_LIBS="$$libs $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_$$corner.lib" \
	  XTALK_NETLISTS=$(ECO_LAYOUT)/edit.v XTALK_DESIGN=mbist_top XTALK_SDC=$(TOP_SDC) \
	  XTALK_SPEF=$(ECO_JUDGE)/estimate.spef XTALK_BLOCK=mbist_tile XTALK_BLOCK_SPEF= \
	  XTALK_NETS=$(ECO_JUDGE)/mbist_top_nets.txt XTALK_OUT=$(ECO_JUDGE) \
	    $(subst -threads $(THREADS),-threads 2,$(PNR_CMD)) $(FLOW_SRC)/crosstalk.tcl \
	    > $(ECO_JUDGE)/timing_top_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@status=0; \
	for mode in $(ECO_JUDGE_MODES); do for corner in slow fast; do \
	  log=$(ECO_JUDGE)/timing_top_$${mode}_$$corner.log; \
	  grep "^slack\|^FAIL\|^BROKEN" $$log; \
	  grep -q "^done top_$${mode}_$$corner" $$log || { echo "FAIL: the judgement of $$mode at $$corner did not finish"; status=1; }; \
	  ! grep -q "^BROKEN\|^slack .* factor 2/0 worst -" $$log || { echo "FAIL: $$mode at $$corner breaks the coupling bound"; status=1; }; \
	done; done; exit $$status
endef

$(ECO_DIR)/final.def: $(ECO_DIR)/layout.stamp
	@echo "ECO 2 on the routed top"
	@rm -rf $(ECO_LAYOUT) $(ECO_JUDGE) $(ECO_DIR)/orfs
	@mkdir -p $(ECO_LAYOUT) $(ECO_JUDGE) $(ECO_RESULTS)
	@$(ECO_ENV) $(PNR_CMD) eco/drop_seen_edit.tcl > $(ECO_LAYOUT)/edit.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/edit.log)
	@grep -h "FLW-104[389]" $(ECO_LAYOUT)/edit.log
	$(call xtalk_extract,mbist_top,$(mbist_top_RESULTS),\
	  $(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib,$(ECO_JUDGE))
	@python3 eco/estimate_spef.py --spef $(ECO_JUDGE)/mbist_top.spef --def $(ECO_LAYOUT)/edit.def \
	  --nets $(ECO_LAYOUT)/patch_nets.txt --out $(ECO_JUDGE)/estimate.spef
	$(call eco_judge)
	@echo "the patched placement holds the coupling bound; routing the patch"
	@$(ECO_ENV) $(PNR_CMD) eco/route_patch.tcl > $(ECO_LAYOUT)/route.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/route.log)
	@grep -h "FLW-105[014]\|DRT-0199" $(ECO_LAYOUT)/route.log | tail -4
	@python3 eco/splice_nets.py --edited $(ECO_LAYOUT)/edit.def --routed $(ECO_LAYOUT)/route.def \
	  --nets $(ECO_LAYOUT)/patch_nets.txt --out $(ECO_LAYOUT)/spliced.def
	@$(ECO_ENV) $(PNR_CMD) eco/finish_patch.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	  || $(call show_failure,$(ECO_LAYOUT)/finish.log)
	@grep -h "DRT-9905\|DRT-0199" $(ECO_LAYOUT)/finish.log
	@diff <(grep "^Loop" $(ECO_LAYOUT)/edit.log) <(grep "^Loop" $(ECO_LAYOUT)/finish.log) \
	  || { echo "FAIL: the splice changed the start layout's wiring faults"; exit 1; }
	@cp $(ECO_LAYOUT)/5_route.odb $(ECO_RESULTS)/5_route.odb
	@cp $(mbist_top_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@$(ECO_ORFS) do-finish do-gds > $(ECO_DIR)/finish.log 2>&1 || $(call show_failure,$(ECO_DIR)/finish.log)
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	@cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	@cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	@cp $(ECO_RESULTS)/6_final.def $@
	@python3 eco/patch_report.py --start $(TOP_DIR)/final.def --eco $@ --nets $(ECO_LAYOUT)/patch_nets.txt \
	  --out $(ECO_DIR)/patch_report.tsv
	@cat $(ECO_DIR)/6_final_summary.txt

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/final.def


# Slack at read_data[8] and its last gates, for the run record
# Read at 1x and in the coupling bound's split reading, on 2.0 (from the
# start layout's extraction) and on the ECO'd top (from its own).
# $(1) label, $(2) netlist, $(3) coupled SPEF, $(4) corner, $(5) mode, $(6) depth, $(7) further pins
define eco_mux_slack
	@SIGNOFF_MODE=$(5) CHECK_CORNER=$(4) MUX_DEPTH=$(6) MUX_PINS='$(7)' \
	XTALK_LIBS='$(xtalk_$(4)_libs) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_$(4).lib' \
	XTALK_NETLISTS=$(2) XTALK_DESIGN=mbist_top XTALK_SDC=$(TOP_SDC) XTALK_SPEF=$(3) \
	  $(PNR_CMD) eco/mux_slack.tcl > $(ECO_DIR)/mux_slack_$(1)_$(5)_$(4).log 2>&1 \
	  || $(call show_failure,$(ECO_DIR)/mux_slack_$(1)_$(5)_$(4).log)
	@grep "^$(5) " $(ECO_DIR)/mux_slack_$(1)_$(5)_$(4).log | sed 's|^|$(1) |'
endef

# The new register's data input, and its scan hops in shift mode
ECO_REGISTER = $(shell awk '$$2 ~ /^SDFH/ { print $$1 }' $(ECO_LAYOUT)/spares_taken.txt)
ECO_NEXT_FLOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inserted"][0]["before"])' \
  $(ECO_LAYOUT)/scan_chains.json)

.PHONY: eco-mux-slack
eco-mux-slack: $(ECO_DIR)/final.def
	@test -f $(ECO_XTALK_OUT)/mbist_top.spef || { echo "FAIL: no $(ECO_XTALK_OUT)/mbist_top.spef (make eco-crosstalk-bound)"; exit 1; }
	$(call eco_mux_slack,release_2.0,$(mbist_top_RESULTS)/6_final.v,$(ECO_JUDGE)/mbist_top.spef,slow,func,3,)
	$(call eco_mux_slack,release_2.0,$(mbist_top_RESULTS)/6_final.v,$(ECO_JUDGE)/mbist_top.spef,fast,func,3,)
	$(call eco_mux_slack,eco_2,$(ECO_RESULTS)/6_final.v,$(ECO_XTALK_OUT)/mbist_top.spef,slow,func,4,$(ECO_REGISTER)/D)
	$(call eco_mux_slack,eco_2,$(ECO_RESULTS)/6_final.v,$(ECO_XTALK_OUT)/mbist_top.spef,fast,func,4,$(ECO_REGISTER)/D)
	$(call eco_mux_slack,eco_2,$(ECO_RESULTS)/6_final.v,$(ECO_XTALK_OUT)/mbist_top.spef,slow,shift,-1,$(ECO_REGISTER)/SI $(ECO_NEXT_FLOP)/SI)
	$(call eco_mux_slack,eco_2,$(ECO_RESULTS)/6_final.v,$(ECO_XTALK_OUT)/mbist_top.spef,fast,shift,-1,$(ECO_REGISTER)/SI $(ECO_NEXT_FLOP)/SI)

# Picture of the patch's region, drawn by OpenROAD from the ECO's DEF
.PHONY: eco-image
eco-image: $(ECO_DIR)/final.def
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$(ECO_DIR)/final.def \
	IMAGE_NETS=$(ECO_LAYOUT)/patch_nets.txt IMAGE_CELLS=$(ECO_LAYOUT)/spares_taken.txt IMAGE_PNG=$(ECO_DIR)/patch.png \
	  openroad -gui -no_init -exit eco/patch_image.tcl > $(ECO_DIR)/image.log 2>&1 \
	  || $(call show_failure,$(ECO_DIR)/image.log)
	@echo "wrote $(ECO_DIR)/patch.png"
