# Hand-off views of both levels, collected in one folder with a manifest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift capture
HANDOFF_PERIOD_NS := 0.833
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The top of the release, with its sign-off report and the bench that checks it
HANDOFF_TOP_DIR = $(TOP_DIR)
HANDOFF_TOP_REPORT = mbist_top
HANDOFF_TOP_STEP = make top-route
HANDOFF_BENCH = tb/mbist_ref_pkg.sv tb/mbist_tb.sv

TILE_HANDOFF_LIBS = $(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS)
TOP_HANDOFF_LIBS = $(SLOW_CELL_LIBS) $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib

# The IR maps take the whole sign-off runs of both levels, which must be
# of these very layouts. A part run of power and IR would not do, because
# the top's run needs the tile's whole-run report for the tile's power.
# Every step runs, and any failure fails the target at the end.
.PHONY: handoff handoff-copy handoff-sdc handoff-top-lef handoff-activity handoff-ir handoff-liberty
handoff: $(TILE_VIEWS) $(HANDOFF_TOP_DIR)/final.def
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top $(HANDOFF_DIR)/activity $(HANDOFF_DIR)/ir $(HANDOFF_LOGS)
	@status=0; \
	for step in copy sdc top-lef activity ir liberty; do \
	  echo "hand-off: $$step"; \
	  $(SUBMAKE) handoff-$$step || { echo "hand-off: $$step FAILED"; status=1; }; \
	done; \
	python3 $(FLOW_SRC)/handoff_manifest.py --out $(HANDOFF_DIR) --build $(BUILD) \
	  --top-def $(HANDOFF_TOP_DIR)/final.def --period-ns $(HANDOFF_PERIOD_NS) --top-folder $(notdir $(HANDOFF_TOP_DIR)) \
	  --top-report $(HANDOFF_TOP_REPORT) --top-step '$(HANDOFF_TOP_STEP)' || status=1; \
	exit $$status

# Views that the flow has written
handoff-copy:
	@cp $(TILE_VIEWS_DIR)/mbist_tile.lef $(TILE_VIEWS_DIR)/mbist_tile_slow.lib $(TILE_VIEWS_DIR)/mbist_tile_typical.lib \
	  $(TILE_VIEWS_DIR)/mbist_tile_fast.lib $(HANDOFF_DIR)/tile/
	@cp $(TILE_DIR)/final.v $(HANDOFF_DIR)/tile/mbist_tile.v
	@cp $(TILE_DIR)/final.spef $(HANDOFF_DIR)/tile/mbist_tile.spef
	@cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/tile/mbist_tile.gds
	@cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_DIR)/top/mbist_top.v
	@cp $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF_DIR)/top/mbist_top.spef
	@cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/top/mbist_top.gds

# Constraints of each mode, written flat and read back
# $(1) level, $(2) folder, $(3) project SDC, $(4) Liberty files, $(5) netlist, $(6) SPEF, $(7) mode
define handoff_sdc
SDC_LIBS='$(4)' SDC_NETLISTS=$(5) SDC_TOP=$(1) SDC_SPEF=$(6) SDC_SLACKS=$(HANDOFF_LOGS)/$(1)_$(7).slacks \
SDC_SOURCE=$(3) SDC_MODE=$(7) SDC_OUT=$(HANDOFF_DIR)/$(2)/$(1)_$(7).sdc \
  $(PNR_CMD) $(FLOW_SRC)/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(7)_sdc.log 2>&1 \
  || $(call show_failure,$(HANDOFF_LOGS)/$(1)_$(7)_sdc.log); \
SDC_LIBS='$(4)' SDC_NETLISTS=$(5) SDC_TOP=$(1) SDC_SPEF=$(6) SDC_SLACKS=$(HANDOFF_LOGS)/$(1)_$(7).slacks \
SDC_WRITTEN=$(HANDOFF_DIR)/$(2)/$(1)_$(7).sdc \
  $(PNR_CMD) $(FLOW_SRC)/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(7)_read.log 2>&1 \
  || $(call show_failure,$(HANDOFF_LOGS)/$(1)_$(7)_read.log); \
echo "$(1) $(7): $$(grep '^setup and hold' $(HANDOFF_LOGS)/$(1)_$(7)_read.log)"
endef

handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_sdc,mbist_tile,tile,$(TILE_SDC),$(TILE_HANDOFF_LIBS),$(TILE_DIR)/final.v,$(TILE_DIR)/final.spef,$$mode); \
	  $(call handoff_sdc,mbist_top,top,$(TOP_SDC),$(TOP_HANDOFF_LIBS),$(HANDOFF_TOP_DIR)/final.v,$(HANDOFF_TOP_DIR)/final.spef,$$mode); \
	done

handoff-top-lef:
	@ABSTRACT_LEFS='$(TOP_LEFS)' ABSTRACT_DEF=$(HANDOFF_TOP_DIR)/final.def ABSTRACT_OUT=$(HANDOFF_DIR)/top/mbist_top.lef \
	  $(PNR_CMD) $(FLOW_SRC)/handoff_abstract.tcl > $(HANDOFF_LOGS)/top_abstract.log 2>&1 \
	  || $(call show_failure,$(HANDOFF_LOGS)/top_abstract.log)

# Virus workload on both final netlists, tiles included
HANDOFF_SIM_SOURCES = $(SRAM_MODELS_TOP) rtl/common/mbist_pkg.sv $(TILE_DIR)/final.v $(HANDOFF_TOP_DIR)/final.v \
  $(HANDOFF_BENCH) $(FLOW_SRC)/handoff_window.sv

handoff-activity:
	@THREADS=$(THREADS) PERIOD_NS=$(HANDOFF_PERIOD_NS) $(ACTIVITY_CMD) $(HANDOFF_LOGS)/activity \
	  $(HANDOFF_DIR)/activity/virus_workload.saif $(HANDOFF_SIM_SOURCES)

# Without whole sign-off runs of these layouts, as in a clean checkout,
# both levels are signed off here first, the tile ahead of the top.
handoff-ir:
	@python3 $(FLOW_SRC)/handoff_signoff.py --build $(BUILD) mbist_tile $(HANDOFF_TOP_REPORT) \
	  || { echo "hand-off: signing off both levels first"; \
	       signoff run -j $(THREADS) signoff/mbist_tile.toml; \
	       signoff run -j $(THREADS) signoff/$(HANDOFF_TOP_REPORT).toml; \
	       python3 $(FLOW_SRC)/handoff_signoff.py --build $(BUILD) mbist_tile $(HANDOFF_TOP_REPORT); }
	@set -o pipefail; $(TARGETS_PYTHON)/ir_maps.py --out $(HANDOFF_DIR)/ir \
	  $(call targets_level,mbist_tile,signoff/mbist_tile.limits.toml) \
	  --level mbist_top $(TARGETS_SIGNOFF)/$(HANDOFF_TOP_REPORT) signoff/mbist_top.limits.toml | tee $(HANDOFF_DIR)/ir/ir_maps.log

# Tile's Liberty view against the flat tile
# Port slacks through each corner's view and through the routed netlist
# with its SPEF, under the same port constraints. The shift mode is taken
# too, because its scan paths only show with scan_en high.
LIBERTY_CHECK_CORNERS := slow fast
LIBERTY_CHECK_MODES := func shift
LIBERTY_CHECK_DIR := $(HANDOFF_LOGS)/liberty

# $(1) corner, $(2) its cell libraries, $(3) mode, $(4) Liberty view, $(5) out folder
define liberty_ports
PORTS_CORNER=$(1) PORTS_LIBS='$(2) $(TILE_MACRO_LIBS)' PORTS_MODE=$(3) PORTS_SDC=$(TILE_SDC) \
PORTS_NETLIST=$(TILE_DIR)/final.v PORTS_TOP=mbist_tile PORTS_SPEF=$(TILE_DIR)/final.spef \
PORTS_OUT=$(5)/flat_$(1)_$(3).tsv $(PNR_CMD) $(FLOW_SRC)/liberty_ports.tcl > $(5)/flat_$(1)_$(3).log 2>&1 \
  || $(call show_failure,$(5)/flat_$(1)_$(3).log); \
PORTS_CORNER=$(1) PORTS_LIBS='$(2) $(TILE_MACRO_LIBS)' PORTS_MODE=$(3) PORTS_SDC=$(TILE_SDC) \
PORTS_NETLIST=$(TILE_DIR)/final.v PORTS_TOP=mbist_tile PORTS_VIEW=$(4) \
PORTS_OUT=$(5)/view_$(1)_$(3).tsv $(PNR_CMD) $(FLOW_SRC)/liberty_ports.tcl > $(5)/view_$(1)_$(3).log 2>&1 \
  || $(call show_failure,$(5)/view_$(1)_$(3).log)
endef

corner_cell_libs = $(if $(filter slow,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS))
liberty_cases = $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(foreach mode,$(LIBERTY_CHECK_MODES),\
  --case $(corner) $(mode) $(1)/flat_$(corner)_$(mode).tsv $(1)/view_$(corner)_$(mode).tsv))

handoff-liberty:
	@rm -rf $(LIBERTY_CHECK_DIR)
	@mkdir -p $(LIBERTY_CHECK_DIR)
	@$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(foreach mode,$(LIBERTY_CHECK_MODES),\
	  $(call liberty_ports,$(corner),$(call corner_cell_libs,$(corner)),$(mode),$(TILE_VIEWS_DIR)/mbist_tile_$(corner).lib,$(LIBERTY_CHECK_DIR));))
	@python3 $(FLOW_SRC)/liberty_check.py $(call liberty_cases,$(LIBERTY_CHECK_DIR)) --out $(HANDOFF_DIR)/liberty_check.txt

# The check must fail on the slow view timed against the fast corner, and
# only a miss counts.
LIBERTY_CASE_DIR := $(BUILD)/flow/liberty_case

.PHONY: liberty-check-case
liberty-check-case:
	@rm -rf $(LIBERTY_CASE_DIR)
	@mkdir -p $(LIBERTY_CASE_DIR)
	@$(call liberty_ports,fast,$(FAST_CELL_LIBS),func,$(TILE_VIEWS_DIR)/mbist_tile_slow.lib,$(LIBERTY_CASE_DIR))
	@! python3 $(FLOW_SRC)/liberty_check.py --case fast func $(LIBERTY_CASE_DIR)/flat_fast_func.tsv \
	  $(LIBERTY_CASE_DIR)/view_fast_func.tsv --out $(LIBERTY_CASE_DIR)/liberty_check.txt > $(LIBERTY_CASE_DIR)/check.log
	@grep -q "^[1-9][0-9]* of the Liberty checks missed" $(LIBERTY_CASE_DIR)/check.log \
	  || { echo "the Liberty check did not judge the bad case"; cat $(LIBERTY_CASE_DIR)/check.log; exit 1; }
	@grep "^FAIL" $(LIBERTY_CASE_DIR)/check.log | head -5
	@echo "the Liberty check missed on the slow view at the fast corner, as it should"

# Outline and pins of both levels against a released layout
# PIN_REFERENCE holds the released layout's outline and pins, made from its
# build folder by make pin-reference PIN_BASE=<folder> (the levels in
# mbist_tile and in PIN_BASE_TOP, as a build folder holds them): the top's
# and the tile's DEF cut to their outline and pins, the top's LEF abstract
# and the tile's LEF.
PIN_REFERENCE ?= flow/reference/v3.0
PIN_BASE ?=
PIN_BASE_TOP ?= mbist_top
PIN_TITLE ?= the build of release 3.0 (commit 8837ad3)
PIN_OUT := $(BUILD)/flow/pins

.PHONY: pin-reference pin-compare
pin-reference:
	@test -n "$(PIN_BASE)" || { echo "FAIL: give PIN_BASE, the build folder of the release"; exit 1; }
	@mkdir -p $(PIN_REFERENCE) $(PIN_OUT)
	python3 $(FLOW_SRC)/pin_compare.py --write-def '$(PIN_TITLE)' $(PIN_BASE)/$(PIN_BASE_TOP)/final.def \
	  $(PIN_REFERENCE)/mbist_top.def
	python3 $(FLOW_SRC)/pin_compare.py --write-def '$(PIN_TITLE)' $(PIN_BASE)/mbist_tile/final.def \
	  $(PIN_REFERENCE)/mbist_tile.def
	@ABSTRACT_LEFS='$(subst $(TILE_VIEWS_DIR)/mbist_tile.lef,$(PIN_BASE)/mbist_tile/views/mbist_tile.lef,$(TOP_LEFS))' \
	ABSTRACT_DEF=$(PIN_BASE)/$(PIN_BASE_TOP)/final.def ABSTRACT_OUT=$(PIN_OUT)/mbist_top_base.lef \
	  $(PNR_CMD) $(FLOW_SRC)/handoff_abstract.tcl > $(PIN_OUT)/abstract_base.log 2>&1 \
	  || $(call show_failure,$(PIN_OUT)/abstract_base.log)
	@(echo "# generated by make pin-reference from $(PIN_TITLE): the top's LEF abstract"; \
	  cat $(PIN_OUT)/mbist_top_base.lef) > $(PIN_REFERENCE)/mbist_top.lef
	@(echo "# generated by make pin-reference from $(PIN_TITLE): the tile's LEF"; \
	  cat $(PIN_BASE)/mbist_tile/views/mbist_tile.lef) > $(PIN_REFERENCE)/mbist_tile.lef
	@ls $(PIN_REFERENCE)

pin-compare:
	@for file in mbist_top.def mbist_top.lef mbist_tile.def mbist_tile.lef; do \
	  test -f $(PIN_REFERENCE)/$$file || { echo "FAIL: no $(PIN_REFERENCE)/$$file"; exit 1; }; done
	@mkdir -p $(PIN_OUT)
	@ABSTRACT_LEFS='$(TOP_LEFS)' ABSTRACT_DEF=$(TOP_DIR)/final.def ABSTRACT_OUT=$(PIN_OUT)/mbist_top.lef \
	  $(PNR_CMD) $(FLOW_SRC)/handoff_abstract.tcl > $(PIN_OUT)/abstract.log 2>&1 || $(call show_failure,$(PIN_OUT)/abstract.log)
	@status=0; \
	echo "top DEF:"; python3 $(FLOW_SRC)/pin_compare.py $(PIN_REFERENCE)/mbist_top.def $(TOP_DIR)/final.def || status=1; \
	echo "top LEF:"; python3 $(FLOW_SRC)/pin_compare.py --lef-macro mbist_top $(PIN_REFERENCE)/mbist_top.lef \
	  $(PIN_OUT)/mbist_top.lef || status=1; \
	echo "tile DEF:"; python3 $(FLOW_SRC)/pin_compare.py $(PIN_REFERENCE)/mbist_tile.def $(TILE_DIR)/final.def || status=1; \
	echo "tile LEF:"; python3 $(FLOW_SRC)/pin_compare.py --lef-macro mbist_tile $(PIN_REFERENCE)/mbist_tile.lef \
	  $(TILE_VIEWS_DIR)/mbist_tile.lef || status=1; \
	exit $$status
