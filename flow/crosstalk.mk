# Crosstalk bound of both routed levels: couplings counted twice for setup
# at the slow corner and not at all for hold at the fast corner, and split
# (twice on late paths, not at all on early ones)

XTALK_TILE_DIR ?= build/mbist_tile
XTALK_TOP_DIR ?= build/mbist_top
XTALK_OUT := $(BUILD)/xtalk
XTALK_TILE_RESULTS = $(XTALK_TILE_DIR)/orfs/results/asap7/mbist_tile/base
XTALK_TOP_RESULTS = $(XTALK_TOP_DIR)/orfs/results/asap7/mbist_top/base
XTALK_MODES = func shift capture

# The crossbar arbitration's loop, from one input buffer's request into
# the input buffers' registers, whatever else ends there
XTALK_FOCUS_FROM = g_input\[[0-3]\]\.u_input_buffer\.head_request.*
XTALK_FOCUS_TO = g_input\[[0-3]\]\.u_input_buffer\..*

# Readings that fail the target where a slack goes below 0 (bound, split),
# and an earlier run's results to set the figures against
XTALK_JUDGED ?= bound split
XTALK_BEFORE ?=
# Open items of the judged readings (crosstalk-bound.SCOPE.READING rows)
XTALK_PENDING ?= signoff/pending

# Nets ranked by their share of coupling, among those of at least this
# total capacitance (fF)
XTALK_MIN_NET_FF = 5
XTALK_NET_COUNT = 20

# Each timing session takes 4 threads, and make -j2 runs two at once.
crosstalk-%: THREADS = 4

# Extraction and ranking of one level
# $(1) level, $(2) results folder, $(3) libraries, $(4) output folder
define xtalk_extract
	@XTALK_LEVEL=$(1) XTALK_ODB=$(2)/6_final.odb XTALK_SDC=$(2)/6_final.sdc XTALK_LIBS='$(3)' XTALK_OUT=$(4) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) $(FLOW_SRC)/crosstalk_extract.tcl > $(4)/extract_$(1).log 2>&1 \
	  || $(call show_failure,$(4)/extract_$(1).log)
	@python3 $(FLOW_SRC)/crosstalk_spef.py $(4)/$(1).spef --level $(1) --wires $(4)/$(1)_wires.txt \
	  --connections $(4)/$(1)_connections.txt --min-total $(XTALK_MIN_NET_FF) --count $(XTALK_NET_COUNT) \
	  --nets-out $(4)/$(1)_nets.txt --table-out $(4)/$(1)_coupled.tsv > $(4)/spef_$(1).log; \
	status=$$?; cat $(4)/spef_$(1).log; exit $$status
endef

# Timing of one scope in one mode at one corner, with the settings named
# by xtalk_<settings>_*. $(1) scope, $(2) settings, $(3) mode, $(4)
# corner, $(5) output folder
xtalk_slow_libs = $(SLOW_CELL_LIBS)
xtalk_fast_libs = $(FAST_CELL_LIBS)
xtalk_slow_factor = 2
xtalk_fast_factor = 0

define xtalk_timing
	@XTALK_SCOPE=$(1) SIGNOFF_MODE=$(3) CHECK_CORNER=$(4) XTALK_FACTOR=$(xtalk_$(4)_factor) \
	XTALK_LIBS='$(xtalk_$(4)_libs) $(call xtalk_$(2)_libs,$(4))' XTALK_NETLISTS='$(xtalk_$(2)_netlists)' \
	XTALK_DESIGN=$(xtalk_$(2)_design) XTALK_SDC=$(xtalk_$(2)_sdc) XTALK_SPEF=$(xtalk_$(2)_spef) \
	XTALK_BLOCK=mbist_tile XTALK_BLOCK_SPEF='$(xtalk_$(2)_block_spef)' XTALK_NETS='$(xtalk_$(2)_nets)' XTALK_OUT=$(5) \
	XTALK_FOCUS_FROM='$(XTALK_FOCUS_FROM)' XTALK_FOCUS_TO='$(XTALK_FOCUS_TO)' \
	  $(PNR_CMD) $(FLOW_SRC)/crosstalk.tcl > $(5)/timing_$(1)_$(3)_$(4).log 2>&1; \
	grep "^slack\|^FAIL\|^BROKEN\|^Error" $(5)/timing_$(1)_$(3)_$(4).log || true
endef

xtalk_tile_libs = $(TILE_MACRO_LIBS)
xtalk_tile_netlists = $(XTALK_TILE_RESULTS)/6_final.v
xtalk_tile_design = mbist_tile
xtalk_tile_sdc = $(TILE_SDC)
xtalk_tile_spef = $(XTALK_OUT)/mbist_tile.spef
xtalk_tile_block_spef =
xtalk_tile_nets = $(XTALK_OUT)/mbist_tile_nets.txt

# The top alone sees each tile through its Liberty view, which was written
# with the couplings counted once; the flat run bounds the tiles' wires.
xtalk_top_libs = $(TOP_SRAM_LIBS) $(XTALK_TILE_DIR)/views/mbist_tile_$(1).lib
xtalk_top_netlists = $(XTALK_TOP_RESULTS)/6_final.v
xtalk_top_design = mbist_top
xtalk_top_sdc = $(TOP_SDC)
xtalk_top_spef = $(XTALK_OUT)/mbist_top.spef
xtalk_top_block_spef =
xtalk_top_nets = $(XTALK_OUT)/mbist_top_nets.txt

xtalk_flat_libs = $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)
xtalk_flat_netlists = $(XTALK_TILE_RESULTS)/6_final.v $(XTALK_TOP_RESULTS)/6_final.v
xtalk_flat_design = mbist_top
xtalk_flat_sdc = $(TOP_SDC)
xtalk_flat_spef = $(XTALK_OUT)/mbist_top.spef
xtalk_flat_block_spef = $(XTALK_OUT)/mbist_tile.spef
xtalk_flat_nets = $(XTALK_OUT)/mbist_top_nets.txt $(XTALK_OUT)/mbist_tile_nets.txt:u_tile_0

# The routed databases are read as they lie and never made here, so no
# target names a layout target. A timing run that stops leaves its log
# without its end, and the summary judges every log.
.PHONY: crosstalk-bound crosstalk-bound-case crosstalk-judged-case crosstalk-extract
crosstalk-extract:
	@echo "crosstalk bound of $(XTALK_TILE_DIR) and $(XTALK_TOP_DIR)"
	@mkdir -p $(XTALK_OUT)
	@rm -f $(XTALK_OUT)/*.*
	$(call xtalk_extract,mbist_tile,$(XTALK_TILE_RESULTS),$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS),$(XTALK_OUT))
	$(call xtalk_extract,mbist_top,$(XTALK_TOP_RESULTS),\
	  $(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(XTALK_TILE_DIR)/views/mbist_tile_slow.lib,$(XTALK_OUT))

# $(1) scope, $(2) mode
define xtalk_run_rule
.PHONY: crosstalk-run-$(1)-$(2)
crosstalk-run-$(1)-$(2): crosstalk-extract
	$$(call xtalk_timing,$(1),$(1),$(2),slow,$$(XTALK_OUT))
	$$(call xtalk_timing,$(1),$(1),$(2),fast,$$(XTALK_OUT))
endef
XTALK_RUNS := $(foreach scope,tile top flat,$(foreach mode,$(XTALK_MODES),crosstalk-run-$(scope)-$(mode)))
$(foreach scope,tile top flat,$(foreach mode,$(XTALK_MODES),$(eval $(call xtalk_run_rule,$(scope),$(mode)))))

crosstalk-bound: $(XTALK_RUNS)
	@XTALK_SLOW_FACTOR=$(xtalk_slow_factor) python3 $(FLOW_SRC)/crosstalk_summary.py $(XTALK_OUT) --modes '$(XTALK_MODES)' --judge '$(XTALK_JUDGED)' \
	  $(if $(XTALK_BEFORE),--before $(XTALK_BEFORE)) $(if $(XTALK_PENDING),--pending $(XTALK_PENDING)) \
	  --table-out $(XTALK_OUT)/crosstalk_bound.txt

# The bound must stop on a tile extracted without couplings, where a
# threshold of 1 nF puts every coupling to ground: the ranking finds no
# coupling capacitor, the timing finds the listed nets unmoved by the
# factor, and the summary finds the other scopes' sections missing. Only
# these stops count.
XTALK_CASE = $(XTALK_OUT)/case
xtalk_case_libs = $(xtalk_tile_libs)
xtalk_case_netlists = $(xtalk_tile_netlists)
xtalk_case_design = mbist_tile
xtalk_case_sdc = $(TILE_SDC)
xtalk_case_spef = $(XTALK_CASE)/mbist_tile.spef
xtalk_case_block_spef =
xtalk_case_nets = $(XTALK_CASE)/coupled/mbist_tile_nets.txt

crosstalk-bound-case:
	@rm -rf $(XTALK_CASE)
	@mkdir -p $(XTALK_CASE)/coupled
	$(call xtalk_extract,mbist_tile,$(XTALK_TILE_RESULTS),$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS),$(XTALK_CASE)/coupled)
	@XTALK_LEVEL=mbist_tile XTALK_ODB=$(XTALK_TILE_RESULTS)/6_final.odb XTALK_SDC=$(XTALK_TILE_RESULTS)/6_final.sdc \
	XTALK_LIBS='$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS)' XTALK_OUT=$(XTALK_CASE) PLATFORM_DIR=$(PLATFORM_DIR) \
	XTALK_COUPLING_THRESHOLD=1000000 \
	  $(PNR_CMD) $(FLOW_SRC)/crosstalk_extract.tcl > $(XTALK_CASE)/extract_mbist_tile.log 2>&1 \
	  || $(call show_failure,$(XTALK_CASE)/extract_mbist_tile.log)
	@if python3 $(FLOW_SRC)/crosstalk_spef.py $(XTALK_CASE)/mbist_tile.spef --level mbist_tile \
	  --nets-out $(XTALK_CASE)/mbist_tile_nets.txt --table-out $(XTALK_CASE)/mbist_tile_coupled.tsv \
	  > $(XTALK_CASE)/spef.log 2>&1; then echo "the ranking passed a SPEF without couplings"; exit 1; fi
	@cat $(XTALK_CASE)/spef.log
	@grep -q "^FAIL mbist_tile: .* holds no coupling capacitor" $(XTALK_CASE)/spef.log \
	  || { echo "the ranking did not stop on the SPEF without couplings"; exit 1; }
	$(call xtalk_timing,tile,case,func,slow,$(XTALK_CASE))
	@grep -q "^FAIL tile_func_slow: factor 2 left 20 of 20 listed nets unchanged" $(XTALK_CASE)/timing_tile_func_slow.log \
	  || { echo "the timing did not stop on the SPEF without couplings"; exit 1; }
	@if python3 $(FLOW_SRC)/crosstalk_summary.py $(XTALK_CASE) --modes func > $(XTALK_CASE)/summary.log 2>&1; \
	  then echo "the summary passed with sections missing"; exit 1; fi
	@grep "^FAIL\|could not run" $(XTALK_CASE)/summary.log
	@grep -q "^FAIL missing top_func_slow" $(XTALK_CASE)/summary.log \
	  || { echo "the summary did not stop on missing sections"; exit 1; }
	@echo "the crosstalk bound stopped on a SPEF without couplings, as it should"

# The judged readings must fail the target where they break. The case
# reads the main build's layouts with the couplings of every late path
# counted eight times, which no routed layout of ours holds, and it must
# see the bound's setup reading fail. A run that could not read a layout
# fails here too. On the layouts of releases 1.0 and 1.1 the target failed
# on the split reading itself (runs/coupling_2.rst).
XTALK_JUDGED_CASE = $(XTALK_OUT)/judged
XTALK_JUDGED_CASE_FACTOR = 8

crosstalk-judged-case:
	@rm -rf $(XTALK_JUDGED_CASE) $(XTALK_OUT)/judged_case.log
	@mkdir -p $(XTALK_OUT)
	@if $(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) crosstalk-bound XTALK_OUT=$(XTALK_JUDGED_CASE) \
	  XTALK_JUDGED='bound split' xtalk_slow_factor=$(XTALK_JUDGED_CASE_FACTOR) \
	  XTALK_BEFORE= > $(XTALK_OUT)/judged_case.log 2>&1; then \
	  echo "the bound passed at a factor of $(XTALK_JUDGED_CASE_FACTOR)"; exit 1; fi
	@grep "^BROKEN\|^FAIL\|could not run\|breaks in" $(XTALK_OUT)/judged_case.log
	@! grep -q "^FAIL\|could not run" $(XTALK_OUT)/judged_case.log \
	  || { echo "the judged case could not run"; exit 1; }
	@grep -q "^BROKEN [a-z]*_[a-z]*_slow setup at factor $(XTALK_JUDGED_CASE_FACTOR)$$" $(XTALK_OUT)/judged_case.log \
	  || { echo "the bound's setup reading did not fail"; exit 1; }
	@echo "the crosstalk bound failed at a factor of $(XTALK_JUDGED_CASE_FACTOR), as it should"

# Failing endpoints by path class, at 1x and in the split reading, of the
# routed levels in XTALK_TILE_DIR and XTALK_TOP_DIR. Nothing is judged
# here, but a timing run that stopped fails the target.
GAP_OUT ?= $(BUILD)/gap

.PHONY: gap-reading
gap-reading:
	@$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) crosstalk-bound XTALK_OUT=$(GAP_OUT) \
	  XTALK_JUDGED= XTALK_BEFORE= XTALK_PENDING= > $(GAP_OUT).log 2>&1 || { tail -20 $(GAP_OUT).log; exit 1; }
	python3 $(FLOW_SRC)/gap_classes.py $(GAP_OUT) --modes '$(XTALK_MODES)' \
	  --title 'Gap reading of $(XTALK_TILE_DIR) and $(XTALK_TOP_DIR)' --out $(GAP_OUT)/gap_classes.txt
