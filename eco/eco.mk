# ECO 2 of mbist_top: TOP_STATUS [8], drop seen, patched into a copy of the 2.0 sources

ECO_DIR := $(BUILD)/mbist_top_eco2
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := designs/mbist_top_eco2.json
ECO_PATCHES := eco/drop_seen_spec.patch eco/drop_seen_rtl.patch
ECO_INPUTS = $(sort $(shell find rtl tb models -type f)) doc/interface.rst $(ECO_PATCHES)
ECO_PATCH := patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0

json_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
ECO_RTL = $(call json_list,$(ECO_DESIGN),['files'])
RELEASE_RTL = $(call json_list,designs/mbist_top.json,['files'])

.PHONY: eco-sources eco-synth eco-bench eco-bench-case eco-xcheck


# Patched sources
# Hunks may move in the text but never need fuzz, so a hunk whose
# context lines were edited fails here instead of landing in the wrong
# place.
$(ECO_DIR)/sources.stamp: FORCE
	$(call write_stamp,$@,$(ECO_INPUTS),'$(ECO_PATCH)')

$(ECO_DIR)/patch.log: $(ECO_DIR)/sources.stamp
	@echo "sources of mbist_top with ECO 2"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)/doc
	@cp -r rtl tb models $(ECO_SRC)
	@cp doc/interface.rst $(ECO_SRC)/doc
	@for patch in $(ECO_PATCHES); do \
	  echo "$$patch" >> $@.new; \
	  $(ECO_PATCH) -d $(ECO_SRC) < $$patch >> $@.new 2>&1 \
	    || { cat $@.new; echo "FAIL: $$patch does not apply"; rm -f $@.new; exit 1; }; \
	done
	@! grep -i "fuzz" $@.new || { echo "FAIL: a hunk needed fuzz"; rm -f $@.new; exit 1; }
	@! find $(ECO_SRC) -name "*.rej" | grep . || { echo "FAIL: rejected hunks"; rm -f $@.new; exit 1; }
	@printf '$(ECO_SRC)/%s\n' $(filter %.sv,$(call list_sources,$(TOP_FILE_LISTS))) > $(ECO_DIR)/files.f
	@mv $@.new $@
	@cat $@

eco-sources: $(ECO_DIR)/patch.log


# Synthesis of the patched RTL
# The settings are the top's own (flow/flow.mk). The tile's slow view is
# read as built and is not a prerequisite, so that no layout step of the
# tile can run from here.
ECO_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TILE_VIEWS_DIR)/mbist_tile_slow.lib

$(ECO_DIR)/synth.stamp: FORCE $(ECO_DIR)/patch.log
	@test -f $(TILE_VIEWS_DIR)/mbist_tile_slow.lib || { echo "FAIL: no $(TILE_VIEWS_DIR)/mbist_tile_slow.lib"; exit 1; }
	$(call write_stamp,$@,$(call list_sources,$(ECO_DIR)/files.f) $(TOP_SDC) $(ECO_MACRO_LIBS) \
	  $(TOOLS_DIR)/synth.tcl,'$(DONT_USE_CELLS)' '$(SLOW_CELL_LIBS)' '' '$(TOOL_VERSIONS)')

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@echo "synthesis of mbist_top with ECO 2"
	@rm -rf $(ECO_DIR)/stages
	@SYNTH_TOP=mbist_top SYNTH_FILE_LISTS=$(ECO_DIR)/files.f SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(ECO_DIR) \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(ECO_MACRO_LIBS)' SYNTH_BLACKBOXES='' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' THREADS=$(THREADS) \
	  $(SYNTH_CMD) > $(ECO_DIR)/synth.log 2>&1 || $(call show_failure,$(ECO_DIR)/synth.log)
	@$(SYNTH_SUMMARY) $(ECO_DIR)/synth.log

eco-synth: $(ECO_DIR)/synth.v


# Patched testbench in Verilator
# The runs are those of the design file, each with the first clock's
# period added last, as sign-off runs them.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(ECO_DESIGN)'))['clocks'][0]['period_ns'])")
ECO_BENCH_TB := $(ECO_SRC)/tb/mbist_ref_pkg.sv $(ECO_SRC)/tb/mbist_tb.sv

# $(1) work folder, $(2) RTL files
define eco_bench_build
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(VERILATOR) $(BENCH_FLAGS) -Mdir $(1)/obj -o ../mbist_tb $(wildcard $(ECO_SRC)/tb/cells/*.sv) \
	  $(addprefix $(ECO_SRC)/,$(SRAM_MODELS_TOP)) $(2) $(ECO_BENCH_TB) \
	  > $(1)/build.log 2>&1 || $(call show_failure,$(1)/build.log)
endef

# Runs one line of the design file's plusargs into $$log, giving $$verdict
define eco_bench_run
	log=$(1)/$$(echo "$$args" | tr -d '+' | tr ' =' '__').log; \
	$(1)/mbist_tb $$args +period_ns=$(ECO_BENCH_PERIOD) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; \
	then verdict=PASS; else verdict=FAIL; fi
endef

eco-bench: $(ECO_DIR)/patch.log
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_RTL))
	@failed=0; \
	while read -r args; do \
	  start=$$(date +%s.%N); \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)); \
	  [ $$verdict = PASS ] || failed=1; \
	  printf '%-52s %s %6.2f s\n' "$$args" $$verdict $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	done < <(python3 -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))"); \
	if [ $$failed -ne 0 ]; then echo "FAIL: the patched bench failed on the patched RTL"; exit 1; fi; \
	echo "every run of the patched bench passed on the patched RTL"


# Bad case: the patched bench on the 2.0 RTL
# The runs that make drops (capture_full and the three reset_bist runs)
# must fail, every other run must pass, and every failure must be a
# drop seen check.
ECO_CASE_DIR := $(ECO_DIR)/bench_case
ECO_CASE_FAILING := capture_full reset_bist

eco-bench-case: $(ECO_DIR)/patch.log
	$(call eco_bench_build,$(ECO_CASE_DIR),$(RELEASE_RTL))
	@while read -r args; do \
	  $(call eco_bench_run,$(ECO_CASE_DIR)); \
	  test=$$(echo "$$args" | sed -n 's/^+test=\([a-z_]*\).*/\1/p'); \
	  printf '%-52s %s\n' "$$args" $$verdict; \
	  grep "^BENCH FAIL" $$log | sed 's/^/  /'; \
	  if grep -q "%Error" $$log; then echo "FAIL: $$args stopped with an error"; exit 1; fi; \
	  if grep -q "further errors not shown" $$log; then echo "FAIL: $$args left errors unshown"; exit 1; fi; \
	  if grep "^BENCH FAIL \[" $$log | grep -v "drop seen"; then echo "FAIL: $$args failed for another reason"; exit 1; fi; \
	  if echo " $(ECO_CASE_FAILING) " | grep -q " $$test "; then \
	    [ $$verdict = FAIL ] || { echo "FAIL: $$args passed on the 2.0 RTL"; exit 1; }; \
	    grep -q "^BENCH FAIL \[.*drop seen" $$log || { echo "FAIL: no drop seen check failed in $$args"; exit 1; }; \
	  else \
	    [ $$verdict = PASS ] || { echo "FAIL: $$args failed on the 2.0 RTL"; exit 1; }; \
	  fi; \
	done < <(python3 -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
	@echo "the ECO bench failed on the 2.0 RTL at its drop seen checks only, as it should"


# Four-state simulation of the patched RTL
ECO_XCHECK_DIR := $(VERIF_DIR)/xcheck_eco2

eco-xcheck: $(ECO_DIR)/patch.log
	@test -n "$(ECO_RTL)" || { echo "FAIL: no RTL files in $(ECO_DESIGN)"; exit 1; }
	@rm -rf $(ECO_XCHECK_DIR)
	@$(VERIF_ENV) tools/xcheck.sh $(ECO_XCHECK_DIR) $(addprefix $(ECO_SRC)/,$(SRAM_MODELS_TOP)) $(ECO_RTL) \
	  tests/xcheck/xcheck_tb.sv
