# Ringsted-MBIST: RTL to placed layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk
include tests/tests.mk
include tests/targets/targets.mk
include flow/crosstalk.mk
include flow/spares.mk
include flow/hold.mk
include eco/eco.mk
include eco/layout.mk
include eco/checks.mk
include flow/handoff.mk

LEVELS := mbist_tile mbist_top
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci-function ci-function-tile ci-function-top ci-flow ci-equiv ci-early ci-floorplan signoff

help:
	@echo "make ci          checks run on every landing (README, Testing)"
	@echo "make bench       the testbench in Verilator"
	@echo "make model       the protocol models (outside CI)"
	@echo "make scan-sim    scan shift simulation of both levels' netlists"
	@echo "make xcheck      four-state simulation: no control output unknown after reset"
	@echo "make clock-check clock insertion and skew over both levels, flat"
	@echo "make flat-timing setup and hold over both levels in every mode, flat"
	@echo "make tile-place  the tile through detailed placement"
	@echo "make top-place   the top through detailed placement"
	@echo "make signoff     release 2.1: every level rebuilt to GDS with ECO 2, sign-off and the project's checks"
	@echo "make signoff-base  release 2.0: both levels rebuilt to GDS, sign-off and the project's checks"
	@echo "make eco-layout  ECO 2 on the routed top, into build/mbist_top_eco2"
	@echo "make eco-checks  the project's checks on the ECO'd top"
	@echo "make handoff     hand-off views of both levels with a manifest, in build/handoff"
	@echo "make hold-margin the tile's hold slack flat in the top against alone"
	@echo "make tile-exposure  the top's wiring over and beside the tiles"
	@echo "make crosstalk-bound  timing with coupling counted twice (setup) and not at all (hold)"
	@echo "make spare-check the spare cell clusters of both routed levels"
	@echo "make hold-causes the hold buffers of a level by cause (HOLD_DIR)"
	@echo "make alive-proof the command crossing's alive flag, proved (outside CI)"

# Continuous integration
ci: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function: ci-function-tile ci-function-top ci-function-eco

ci-function-tile:
	signoff lock
	signoff run signoff/mbist_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_mbist_tile

ci-function-top:
	signoff run signoff/mbist_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_mbist_top

.PHONY: ci-function-eco
ci-function-eco: eco-sources
	signoff run signoff/mbist_top_eco2.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_mbist_top_eco2

ci-flow: tile-place

ci-equiv: tile-equiv

ci-early: tile-place top-synth
	signoff run signoff/mbist_tile.toml --early $(TILE_DIR)/3_place.def --out $(SIGNOFF_OUT)/early_mbist_tile
	signoff run signoff/mbist_top.toml --early $(TOP_DIR)/synth.v --out $(SIGNOFF_OUT)/early_mbist_top

ci-floorplan: tile-check top-check

# Slow-corner paths through the crossbar arbiters and the merge lookup
.PHONY: top-units
top-units: $(TOP_DIR)/3_place.def
	UNITS_DEF=$(TOP_DIR)/3_place.def openroad -no_init -exit flow/report_units.tcl > $(TOP_DIR)/units.rpt 2>&1
	@grep -A2 "^===\|slack" $(TOP_DIR)/units.rpt | grep "===\|Startpoint\|slack"

# Sign-off
# Release 2.1 is the tile and the top after ECO 2. Every level is built
# again from nothing, the 2.0 top too, because the ECO starts from its
# routed database. The tile is signed off first, because the top's run
# needs its verdict, and then the ECO'd top under its own configuration.
# The project's own checks run on the ECO's folder. Every step runs, and
# any failure fails the target at the end. SIGNOFF_ARGS=--release gives
# the release bars.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(ECO_DIR)
	$(MAKE) --no-print-directory tile-route tile-abstract top-route top-power-sources eco-layout eco-synth
	@# The top's configuration reads the committed copy of the bump feed points
	@diff <(grep -v '^#' $(TOP_DIR)/power_sources.toml) <(grep -v '^#' signoff/mbist_top.sources.toml) > /dev/null \
	  || { echo "signoff/mbist_top.sources.toml differs from $(TOP_DIR)/power_sources.toml: copy it"; exit 1; }
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_tile.toml || status=1; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_top_eco2.toml || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Release 2.0: the tile and the top as routed, with the checks on that top
.PHONY: signoff-base
signoff-base:
	rm -rf $(TILE_DIR) $(TOP_DIR)
	$(MAKE) --no-print-directory tile-route tile-abstract top-route top-power-sources
	@diff <(grep -v '^#' $(TOP_DIR)/power_sources.toml) <(grep -v '^#' signoff/mbist_top.sources.toml) > /dev/null \
	  || { echo "signoff/mbist_top.sources.toml differs from $(TOP_DIR)/power_sources.toml: copy it"; exit 1; }
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_tile.toml || status=1; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_top.toml || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory tile-exposure || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory crosstalk-bound XTALK_TILE_DIR=$(TILE_DIR) XTALK_TOP_DIR=$(TOP_DIR) || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory hold-causes HOLD_DIR=$(TILE_DIR) || status=1; \
	$(MAKE) --no-print-directory hold-causes HOLD_DIR=$(TOP_DIR) || status=1; \
	exit $$status

# The project's checks on the ECO'd top, each on the ECO's folder, and the
# tile's hold causes as for 2.0. The bad cases of the ECO's own checks run
# here too, because they read the ECO's layout.
.PHONY: eco-checks
eco-checks:
	@status=0; \
	for check in eco-clock-check eco-flat-timing eco-tile-exposure eco-scan-sim eco-scan-spare-case eco-xcheck \
	  eco-targets eco-crosstalk-bound eco-spare-check eco-spare-check-case eco-hold-causes eco-bench-case; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory hold-causes HOLD_DIR=$(TILE_DIR) || status=1; \
	exit $$status

# Excerpts of a release run for runs/: the check lines of each level's
# sign-off from the run's output (RELEASE_LOG), the worst setup and hold
# path of each level from its reports, and the worst flat paths
RELEASE_LOG ?=
RELEASE_TITLE ?= make signoff SIGNOFF_ARGS=--release

.PHONY: signoff-excerpts
signoff-excerpts:
	@test -f "$(RELEASE_LOG)" || { echo "FAIL: give RELEASE_LOG, the output of make signoff"; exit 1; }
	python3 $(FLOW_SRC)/signoff_excerpt.py --log $(RELEASE_LOG) --name mbist_tile --report $(SIGNOFF_OUT)/mbist_tile \
	  --title '$(RELEASE_TITLE)' --out runs/signoff_mbist_tile.txt
	python3 $(FLOW_SRC)/signoff_excerpt.py --log $(RELEASE_LOG) --name mbist_top_eco2 \
	  --report $(SIGNOFF_OUT)/mbist_top_eco2 --title '$(RELEASE_TITLE)' --out runs/signoff_mbist_top_eco2.txt
	@for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(SLOW_CELL_LIBS)'; else libs='$(FAST_CELL_LIBS)'; fi; \
	  SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)" \
	  CHECK_NETLISTS='$(TILE_DIR)/final.v $(ECO_DIR)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	  CHECK_TOP_SPEF=$(ECO_DIR)/final.spef CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	    $(PNR_CMD) $(FLOW_SRC)/worst_path.tcl > $(ECO_DIR)/worst_path_$${mode}_$$corner.log 2>&1 \
	    || { echo "FAIL: flat worst path, $$mode at $$corner, see $(ECO_DIR)/worst_path_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	cat $(foreach mode,$(FLAT_MODES),$(ECO_DIR)/worst_path_$(mode)_slow.log) > $(ECO_DIR)/worst_path_slow.log
	cat $(foreach mode,$(FLAT_MODES),$(ECO_DIR)/worst_path_$(mode)_fast.log) > $(ECO_DIR)/worst_path_fast.log
	python3 $(FLOW_SRC)/signoff_excerpt.py --flat $(ECO_DIR)/worst_path_slow.log $(ECO_DIR)/worst_path_fast.log \
	  --title '$(RELEASE_TITLE), on $(ECO_DIR)' --out runs/flat_worst_paths.txt
