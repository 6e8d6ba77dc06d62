# Ringsted-MBIST: RTL to placed layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk

LEVELS := mbist_tile mbist_top
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci-function ci-flow ci-equiv ci-early ci-floorplan

help:
	@echo "make ci          checks run on every landing (README, Testing)"
	@echo "make bench       the testbench in Verilator"
	@echo "make model       the protocol models (outside CI)"
	@echo "make tile-place  the tile through detailed placement"
	@echo "make top-place   the top through detailed placement"

# Continuous integration
ci: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function:
	signoff lock
	signoff run signoff/mbist_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_mbist_tile
	signoff run signoff/mbist_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_mbist_top

ci-flow: tile-place

ci-equiv: tile-equiv

ci-early: tile-place top-synth
	signoff run signoff/mbist_tile.toml --early $(TILE_DIR)/3_place.def --out $(SIGNOFF_OUT)/early_mbist_tile
	signoff run signoff/mbist_top.toml --early $(TOP_DIR)/synth.v --out $(SIGNOFF_OUT)/early_mbist_top

ci-floorplan: tile-check

# Slow-corner paths through the crossbar arbiters and the merge lookup
.PHONY: top-units
top-units: $(TOP_DIR)/3_place.def
	UNITS_DEF=$(TOP_DIR)/3_place.def openroad -no_init -exit flow/report_units.tcl > $(TOP_DIR)/units.rpt 2>&1
	@grep -A2 "^===\|slack" $(TOP_DIR)/units.rpt | grep "===\|Startpoint\|slack"
