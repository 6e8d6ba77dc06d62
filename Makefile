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
	@echo "make signoff     both levels rebuilt to GDS, sign-off and the project's checks"
	@echo "make project-checks  the project's checks on the routed levels"
	@echo "make handoff     hand-off views of both levels with a manifest, in build/handoff"
	@echo "make hold-margin the tile's hold slack flat in the top against alone"
	@echo "make tile-exposure  the top's wiring over and beside the tiles"
	@echo "make crosstalk-bound  timing with coupling counted twice (setup) and not at all (hold)"
	@echo "make spare-check the spare cell clusters of both routed levels"
	@echo "make hold-causes the hold buffers of a level by cause (HOLD_DIR)"
	@echo "make alive-proof the command crossing's alive flag, proved (outside CI)"
	@echo "make full-flag-proof  a capture bank's full flag against release 3.0's, proved (outside CI)"
	@echo "make port-sides  the top's side of each tile port group against the tile's budgets"
	@echo "make pin-compare both levels' outline, pins and pin order against release 3.0's"

# Continuous integration
ci: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function: ci-function-tile ci-function-top

ci-function-tile:
	signoff lock
	signoff run signoff/mbist_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_mbist_tile

ci-function-top:
	signoff run signoff/mbist_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_mbist_top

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
# Both levels are built again from nothing. The tile is signed off first,
# because the top's run needs its verdict, then the top, and then the
# project's own checks. Every step runs, and any failure fails the target
# at the end. SIGNOFF_ARGS=--release gives the release bars. Releases 2.0
# and 2.1 are rebuilt from their tags (README, Releases).
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(TILE_DIR) $(TOP_DIR)
	$(MAKE) --no-print-directory tile-route tile-abstract top-route top-power-sources
	@# The top's configuration reads the committed copy of the bump feed points
	@diff <(grep -v '^#' $(TOP_DIR)/power_sources.toml) <(grep -v '^#' signoff/mbist_top.sources.toml) > /dev/null \
	  || { echo "signoff/mbist_top.sources.toml differs from $(TOP_DIR)/power_sources.toml: copy it"; exit 1; }
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_tile.toml || status=1; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/mbist_top.toml || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# The project's checks on the routed levels
PROJECT_CHECKS := clock-check flat-timing tile-exposure scan-sim xcheck targets crosstalk-bound spare-check \
  full-flag-proof setup-hold-buffers port-sides pin-compare

.PHONY: project-checks
project-checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check XTALK_TILE_DIR=$(TILE_DIR) XTALK_TOP_DIR=$(TOP_DIR) \
	    || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory hold-causes HOLD_DIR=$(TILE_DIR) || status=1; \
	$(MAKE) --no-print-directory hold-causes HOLD_DIR=$(TOP_DIR) || status=1; \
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
	python3 $(FLOW_SRC)/signoff_excerpt.py --log $(RELEASE_LOG) --name mbist_top \
	  --report $(SIGNOFF_OUT)/mbist_top --title '$(RELEASE_TITLE)' --out runs/signoff_mbist_top.txt
	@for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs='$(SLOW_CELL_LIBS)'; else libs='$(FAST_CELL_LIBS)'; fi; \
	  SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)" \
	  CHECK_NETLISTS='$(TILE_DIR)/final.v $(TOP_DIR)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	  CHECK_TOP_SPEF=$(TOP_DIR)/final.spef CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	    $(PNR_CMD) $(FLOW_SRC)/worst_path.tcl > $(TOP_DIR)/worst_path_$${mode}_$$corner.log 2>&1 \
	    || { echo "FAIL: flat worst path, $$mode at $$corner, see $(TOP_DIR)/worst_path_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	cat $(foreach mode,$(FLAT_MODES),$(TOP_DIR)/worst_path_$(mode)_slow.log) > $(TOP_DIR)/worst_path_slow.log
	cat $(foreach mode,$(FLAT_MODES),$(TOP_DIR)/worst_path_$(mode)_fast.log) > $(TOP_DIR)/worst_path_fast.log
	python3 $(FLOW_SRC)/signoff_excerpt.py --flat $(TOP_DIR)/worst_path_slow.log $(TOP_DIR)/worst_path_fast.log \
	  --title '$(RELEASE_TITLE), on $(TOP_DIR)' --out runs/flat_worst_paths.txt
