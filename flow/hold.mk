# Hold buffers by cause
# make hold-causes HOLD_DIR=<level folder> counts the hold buffers of a
# level's stage by cause, into <level folder>/hold_causes_<stage>.rpt. The
# level is the folder's name unless HOLD_LEVEL names it, and the stage is
# the routed one unless HOLD_STAGE names another (4_cts, 5_1_grt).
HOLD_DIR ?= $(TOP_DIR)
HOLD_LEVEL ?= $(notdir $(HOLD_DIR))
HOLD_STAGE ?= 6_final

hold_results = $(1)/orfs/results/asap7/$(2)/base
hold_libs = $(FAST_CELL_LIBS) $(if $(filter mbist_top,$(1)),$(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_fast.lib,$(TILE_MACRO_LIBS))
hold_sdc = $(if $(filter mbist_top,$(1)),$(TOP_SDC),$(TILE_SDC))

# $(1) level folder, $(2) level, $(3) stage, $(4) report
hold_run = HOLD_ODB=$(call hold_results,$(1),$(2))/$(3).odb \
  HOLD_SPEF=$(if $(filter 6_final,$(3)),$(call hold_results,$(1),$(2))/6_final.spef) \
  HOLD_LIBS='$(call hold_libs,$(2))' HOLD_SDC=$(call hold_sdc,$(2)) HOLD_REPORT=$(4) \
  PARTITION_MASTERS=$(if $(filter mbist_top,$(2)),mbist_tile) \
  LAYER_PARASITICS_FILE=$(FLOW_SRC)/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_CMD) $(FLOW_SRC)/hold_causes.tcl

HOLD_REPORT = $(HOLD_DIR)/hold_causes_$(HOLD_STAGE).rpt
HOLD_LOG = $(HOLD_DIR)/hold_causes_$(HOLD_STAGE).log

.PHONY: hold-causes hold-causes-case
hold-causes:
	@$(call hold_run,$(HOLD_DIR),$(HOLD_LEVEL),$(HOLD_STAGE),$(HOLD_REPORT)) > $(HOLD_LOG) 2>&1 \
	  || $(call show_failure,$(HOLD_LOG))
	@cat $(HOLD_REPORT)

# The count must stop on a placed database, which has no hold buffers yet,
# and only that stop counts.
HOLD_CASE_DIR ?= $(TILE_DIR)
HOLD_CASE_LOG = $(BUILD)/flow/hold_causes_case.log

hold-causes-case:
	@mkdir -p $(BUILD)/flow
	@! $(call hold_run,$(HOLD_CASE_DIR),mbist_tile,3_place,$(BUILD)/flow/hold_causes_case.rpt) > $(HOLD_CASE_LOG) 2>&1
	@grep -q "FLW-0972" $(HOLD_CASE_LOG) \
	  || { echo "the hold count did not stop on a database without hold buffers"; exit 1; }
	@grep "FLW-0972" $(HOLD_CASE_LOG)
	@echo "the hold count stopped on a database without hold buffers, as it should"

# Hold buffers on the worst setup paths, flat, in func at the slow corner.
# A hold buffer found there is listed with its path's clock skew, and
# fails the check, since its hold miss is to be cut at the clock, unless
# SETUP_HOLD_PENDING lists the check open under the key setup-hold-buffers;
# such a row with no hold buffer found fails too.
SETUP_HOLD_PATHS ?= 20
SETUP_HOLD_LOG = $(TOP_DIR)/setup_hold_buffers.log
SETUP_HOLD_PENDING ?= signoff/pending

.PHONY: setup-hold-buffers
setup-hold-buffers:
	@SIGNOFF_MODE=func CHECK_CORNER=slow CHECK_LIBS='$(SLOW_CELL_LIBS) $(TILE_MACRO_LIBS) $(TOP_SRAM_LIBS)' \
	CHECK_NETLISTS='$(TILE_DIR)/final.v $(TOP_DIR)/final.v' CHECK_TOP=mbist_top CHECK_SDC=$(TOP_SDC) \
	CHECK_TOP_SPEF=$(TOP_DIR)/final.spef CHECK_BLOCK=mbist_tile CHECK_BLOCK_SPEF=$(TILE_DIR)/final.spef \
	CHECK_PATH_COUNT=$(SETUP_HOLD_PATHS) $(PNR_CMD) $(FLOW_SRC)/setup_hold_buffers.tcl > $(SETUP_HOLD_LOG) 2>&1 \
	  || $(call show_failure,$(SETUP_HOLD_LOG))
	@grep "^path\|hold buffers on" $(SETUP_HOLD_LOG)
	@grep -q "hold buffers on" $(SETUP_HOLD_LOG) || { echo "FAIL: no count in $(SETUP_HOLD_LOG)"; exit 1; }
	@listed=$$(grep -s "^setup-hold-buffers[[:space:]]" $(SETUP_HOLD_PENDING) | head -1); \
	if grep -q "^0 hold buffers on" $(SETUP_HOLD_LOG); then \
	  if [ -n "$$listed" ]; then echo "FAIL: setup-hold-buffers is listed open in $(SETUP_HOLD_PENDING), but none was found"; exit 1; fi; \
	elif [ -n "$$listed" ]; then echo "OPEN setup-hold-buffers, listed in $(SETUP_HOLD_PENDING)"; \
	else echo "FAIL: hold buffers on the worst setup paths"; exit 1; fi
