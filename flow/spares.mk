# Spare cell clusters of the final layouts

SPARE_LEVELS ?= mbist_tile mbist_top
SPARE_PREFIX ?= spare_
SPARE_CLOCK ?= clk_bist
SPARE_MAX_DISTANCE ?= 30
SPARE_REACH_SKIP ?=
# About 1% of each level's placed cells, read as a quarter either side
SPARE_SHARE ?= 0.75 1.25
SPARE_LIBS ?= $(SLOW_CELL_LIBS)
spare_def = $(or $(SPARE_DEF),$(BUILD)/$(1)/final.def)
spare_lefs = $(if $(filter mbist_top,$(1)),$(TOP_LEFS),$(TILE_LEFS))

# $(1) level, $(2) DEF, $(3) log
define spare_check
	@echo "spare cells of $(1) in $(2)"
	@test -f $(2) || { echo "FAIL: no $(2)"; exit 1; }
	@mkdir -p $(dir $(3))
	@set -o pipefail; python3 $(FLOW_SRC)/spare_check.py --def $(2) --lef $(call spare_lefs,$(1)) \
	  --liberty $(SPARE_LIBS) --prefix $(SPARE_PREFIX) --clock $(SPARE_CLOCK) --max-distance $(SPARE_MAX_DISTANCE) \
	  --share $(SPARE_SHARE) $(if $(SPARE_REACH_SKIP),--reach-skip '$(SPARE_REACH_SKIP)') | tee $(3)
endef

.PHONY: spare-check spare-check-case spare-share-case
spare-check:
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check-run SPARE_LEVEL=$$level || status=1; \
	done; exit $$status

.PHONY: spare-check-run
spare-check-run:
	$(call spare_check,$(SPARE_LEVEL),$(call spare_def,$(SPARE_LEVEL)),$(or $(SPARE_LOG),$(BUILD)/$(SPARE_LEVEL)/spare_check.log))

# The bad case is the tile's DEF with the first spare NAND2's input A taken
# off its tie net. The check must name exactly that pin, and a run that
# fails for another reason fails here too.
SPARE_CASE_DIR := $(BUILD)/flow/spare_case
SPARE_CASE_DEF ?= $(call spare_def,mbist_tile)

spare-check-case:
	@test -f $(SPARE_CASE_DEF) || { echo "FAIL: no $(SPARE_CASE_DEF)"; exit 1; }
	@rm -rf $(SPARE_CASE_DIR)
	@mkdir -p $(SPARE_CASE_DIR)
	@pin=$$(grep -o -m1 "( $(SPARE_PREFIX)[A-Za-z0-9]*_nand2 A )" $(SPARE_CASE_DEF)) \
	  || { echo "FAIL: no spare NAND2 in $(SPARE_CASE_DEF)"; exit 1; }; \
	instance=$$(echo "$$pin" | cut -d' ' -f2); \
	sed "0,/( $$instance A )/s///" $(SPARE_CASE_DEF) > $(SPARE_CASE_DIR)/cut.def; \
	! cmp -s $(SPARE_CASE_DEF) $(SPARE_CASE_DIR)/cut.def || { echo "FAIL: the cut did not apply"; exit 1; }; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check-run SPARE_LEVEL=mbist_tile \
	  SPARE_DEF=$(SPARE_CASE_DIR)/cut.def SPARE_LOG=$(SPARE_CASE_DIR)/check.log > $(SPARE_CASE_DIR)/run.log 2>&1; \
	grep -q "^FAIL: input $$instance/A is not tied: open" $(SPARE_CASE_DIR)/check.log \
	  || { echo "the spare check did not judge the bad case"; tail -5 $(SPARE_CASE_DIR)/run.log; exit 1; }; \
	echo "the spare check failed on $$instance/A cut loose, as it should"

# The share's bad case is the tile's DEF with the cells of its first five
# clusters placed a second time as five more clusters, which puts the
# share over its window. The check must name the share.
spare-share-case:
	@test -f $(SPARE_CASE_DEF) || { echo "FAIL: no $(SPARE_CASE_DEF)"; exit 1; }
	@rm -rf $(SPARE_CASE_DIR)_share
	@mkdir -p $(SPARE_CASE_DIR)_share
	@sed -E '/^ *- $(SPARE_PREFIX)0[0-4]_/{p;s/- $(SPARE_PREFIX)0/- $(SPARE_PREFIX)9/}' $(SPARE_CASE_DEF) \
	  > $(SPARE_CASE_DIR)_share/more.def; \
	test $$(grep -c "^ *- $(SPARE_PREFIX)9[0-4]_" $(SPARE_CASE_DIR)_share/more.def) -gt 0 \
	  || { echo "FAIL: no clusters copied"; exit 1; }; \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check-run SPARE_LEVEL=mbist_tile \
	  SPARE_DEF=$(SPARE_CASE_DIR)_share/more.def SPARE_LOG=$(SPARE_CASE_DIR)_share/check.log \
	  > $(SPARE_CASE_DIR)_share/run.log 2>&1; \
	grep -q "^FAIL: spares are [0-9.]*% of the design's cells, outside" $(SPARE_CASE_DIR)_share/check.log \
	  || { echo "the spare check did not judge the share"; tail -5 $(SPARE_CASE_DIR)_share/run.log; exit 1; }; \
	grep -h "^spare share" $(SPARE_CASE_DIR)_share/check.log; \
	echo "the spare check failed on the share with five clusters copied, as it should"
