# ECO 1 of mbist_top: TOP_STATUS [2] and [3], patched into a copy of the 1.0 sources

ECO_DIR := $(BUILD)/mbist_top_eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/top_status_spec.patch eco/top_status_rtl.patch
ECO_INPUTS = $(sort $(shell find rtl tb models -type f)) doc/interface.rst $(ECO_PATCHES)
ECO_PATCH := patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0

json_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
ECO_RTL = $(call json_list,designs/mbist_top_eco1.json,['files'])
RELEASE_RTL = $(call json_list,designs/mbist_top.json,['files'])

.PHONY: eco-sources eco-synth eco-bench-case eco-xcheck


# Patched sources
# Patches apply without fuzz, because tb/ changes beside them: a hunk
# whose context has moved in the text still applies, but one whose context
# lines were edited fails here rather than landing in the wrong place.
$(ECO_DIR)/sources.stamp: FORCE
	$(call write_stamp,$@,$(ECO_INPUTS),'$(ECO_PATCH)')

$(ECO_DIR)/patch.log: $(ECO_DIR)/sources.stamp
	@echo "sources of mbist_top with ECO 1"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)/doc
	@cp -r rtl tb models $(ECO_SRC)
	@cp doc/interface.rst $(ECO_SRC)/doc
	@for patch in $(ECO_PATCHES); do \
	  echo "$$patch" >> $@.new; \
	  $(ECO_PATCH) -d $(ECO_SRC) < $$patch >> $@.new 2>&1 \
	    || { cat $@.new; echo "FAIL: $$patch does not apply"; rm -f $@.new; exit 1; }; \
	done
	@! find $(ECO_SRC) -name "*.rej" | grep . || { echo "FAIL: rejected hunks"; rm -f $@.new; exit 1; }
	@printf '$(ECO_SRC)/%s\n' $(filter %.sv,$(call list_sources,$(TOP_FILE_LISTS))) > $(ECO_DIR)/files.f
	@mv $@.new $@
	@cat $@

eco-sources: $(ECO_DIR)/patch.log


# Synthesis of the patched RTL
# The settings are the top's own (flow/flow.mk). The tile's slow view is
# read as built for release 1.0 and is not a prerequisite, so that no
# layout step of the tile can run from here.
ECO_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib

$(ECO_DIR)/synth.stamp: FORCE $(ECO_DIR)/patch.log
	@test -f $(TILE_VIEWS_DIR)/mbist_tile_slow.lib || { echo "FAIL: no $(TILE_VIEWS_DIR)/mbist_tile_slow.lib"; exit 1; }
	$(call write_stamp,$@,$(call list_sources,$(ECO_DIR)/files.f) $(TOP_SDC) $(ECO_MACRO_LIBS) \
	  $(TOOLS_DIR)/synth.tcl,'$(DONT_USE_CELLS)' '$(SLOW_CELL_LIBS)' '' '$(TOOL_VERSIONS)')

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@echo "synthesis of mbist_top with ECO 1"
	@rm -rf $(ECO_DIR)/stages
	@SYNTH_TOP=mbist_top SYNTH_FILE_LISTS=$(ECO_DIR)/files.f SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(ECO_DIR) \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(ECO_MACRO_LIBS)' SYNTH_BLACKBOXES='' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' THREADS=$(THREADS) \
	  $(SYNTH_CMD) > $(ECO_DIR)/synth.log 2>&1 || $(call show_failure,$(ECO_DIR)/synth.log)
	@$(SYNTH_SUMMARY) $(ECO_DIR)/synth.log

eco-synth: $(ECO_DIR)/synth.v


# Bad case: the patched bench on the 1.0 RTL
# Both runs that check the summary must fail, and every failure must be
# one of those checks.
ECO_CASE_DIR := $(ECO_DIR)/bench_case
ECO_CASE_RUNS := capture_full virus_workload

eco-bench-case: $(ECO_DIR)/patch.log
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)
	@$(VERILATOR) $(BENCH_FLAGS) -Mdir $(ECO_CASE_DIR)/obj -o ../mbist_tb $(wildcard tb/cells/*.sv) \
	  $(addprefix $(ECO_SRC)/,$(SRAM_MODELS_TOP)) $(RELEASE_RTL) $(ECO_SRC)/tb/mbist_ref_pkg.sv $(ECO_SRC)/tb/mbist_tb.sv \
	  > $(ECO_CASE_DIR)/build.log 2>&1 || $(call show_failure,$(ECO_CASE_DIR)/build.log)
	@for run in $(ECO_CASE_RUNS); do \
	  log=$(ECO_CASE_DIR)/$$run.log; \
	  $(ECO_CASE_DIR)/mbist_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep "^BENCH" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "FAIL: $$run passed on the 1.0 RTL"; exit 1; fi; \
	  grep -q "^BENCH FAIL \[.*capture summary" $$log || { echo "FAIL: no summary check failed in $$run"; exit 1; }; \
	  if grep "^BENCH FAIL \[" $$log | grep -v "capture summary"; then echo "FAIL: $$run failed for another reason"; exit 1; fi; \
	done
	@echo "the ECO bench failed on the 1.0 RTL at its summary checks only, as it should"


# Four-state simulation of the patched RTL
ECO_XCHECK_DIR := $(VERIF_DIR)/xcheck_eco1

eco-xcheck: $(ECO_DIR)/patch.log
	@test -n "$(ECO_RTL)" || { echo "FAIL: no RTL files in designs/mbist_top_eco1.json"; exit 1; }
	@rm -rf $(ECO_XCHECK_DIR)
	@$(VERIF_ENV) tools/xcheck.sh $(ECO_XCHECK_DIR) $(addprefix $(ECO_SRC)/,$(SRAM_MODELS_TOP)) $(ECO_RTL) \
	  tests/xcheck/xcheck_tb.sv
