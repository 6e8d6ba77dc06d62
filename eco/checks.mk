# The project's checks on the ECO'd top
# Each check reads the ECO's folder and says so, because the 2.0 top still
# lies where the plain targets look. The ECO's layout is read as it lies
# and never made here, and a file that is missing fails the check.

ECO_DIR ?= $(BUILD)/mbist_top_eco2
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_RESULTS ?= $(ECO_DIR)/orfs/results/asap7/mbist_top/base
ECO_TAKEN ?= $(ECO_LAYOUT)/spares_taken.txt
ECO_CHAINS ?= $(ECO_LAYOUT)/scan_chains.json

# First flip-flop that the ECO put on a chain
ECO_FLOP = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inserted"][0]["instance"])' $(ECO_CHAINS)

# $(1) files that the check reads
define eco_inputs
	@test "$(abspath $(ECO_DIR))" != "$(abspath $(TOP_DIR))" \
	  || { echo "FAIL: ECO_DIR is the base layout's folder $(TOP_DIR)"; exit 1; }
	@for file in $(1); do test -f $$file || { echo "FAIL: no $$file"; exit 1; }; done
endef

# $(1) flip-flop, $(2) taken list without it
define eco_taken_without
test $$(awk -v name="$(1)" '$$1 == name' $(ECO_TAKEN) | wc -l) -eq 1 \
	  || { echo "FAIL: $(1) is not listed exactly once in $(ECO_TAKEN)"; exit 1; }; \
	awk -v name="$(1)" '$$1 != name' $(ECO_TAKEN) > $(2)
endef

.PHONY: eco-clock-check eco-flat-timing eco-flat-timing-run eco-tile-exposure eco-scan-sim eco-scan-spare-case \
  eco-targets eco-crosstalk-bound eco-spare-check eco-spare-check-run eco-spare-check-case eco-hold-causes


# Clock, timing and exposure
eco-clock-check:
	@echo "clock targets of both levels, flat, on $(ECO_DIR)"
	$(call eco_inputs,$(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(TILE_DIR)/final.v $(TILE_DIR)/final.spef)
	$(call clock_check,slow,$(SLOW_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/clock_check_slow.log)
	$(call clock_check,fast,$(FAST_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/clock_check_fast.log)

eco-flat-timing:
	@echo "setup and hold of both levels, flat, on $(ECO_DIR)"
	$(call eco_inputs,$(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(TILE_DIR)/final.v $(TILE_DIR)/final.spef)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-flat-timing-run FLAT_MODE=$$mode || status=1; \
	done; exit $$status

eco-flat-timing-run:
	$(call flat_timing,$(FLAT_MODE),slow,$(SLOW_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/flat_timing_$(FLAT_MODE)_slow.log)
	$(call flat_timing,$(FLAT_MODE),fast,$(FAST_CELL_LIBS),$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/flat_timing_$(FLAT_MODE)_fast.log)

eco-tile-exposure:
	@echo "top wiring over and beside the tiles, on $(ECO_DIR)/final.def"
	$(call eco_inputs,$(ECO_DIR)/final.def $(TILE_DIR)/final.def)
	$(call tile_exposure,$(ECO_DIR)/final.def,$(ECO_DIR)/tile_exposure.log,EXPOSURE_MAX_NETS_OVER=0)


# Scan
# The top is traced with the spares that the ECO took as design cells and
# with the flip-flops that it put on chains, so those chains are one longer
# each and the new flip-flop must sit where the ECO says.
ECO_SCAN_DIR := $(VERIF_DIR)/scan_eco2
ECO_SCAN_CASE_DIR := $(VERIF_DIR)/scan_eco2_case

# $(1) work folder with the tile's trace, $(2) taken list
eco_scan_options = --block mbist_tile=$(1)/tile/chains.json --block-netlist $(1)/tile/netlist.v \
  --block-instances u_tile_0$(,)u_tile_1$(,)u_tile_2$(,)u_tile_3 --taken $(2) --eco-chains $(ECO_CHAINS)

eco-scan-sim:
	@echo "scan shift of both levels, top netlist $(ECO_DIR)/final.v, taken spares from $(ECO_LAYOUT)"
	$(call eco_inputs,$(SCAN_TILE_NETLIST) $(ECO_DIR)/final.v $(ECO_TAKEN) $(ECO_CHAINS))
	@test -n "$(SCAN_TILE_CHAINS)" -a -n "$(SCAN_TOP_CHAINS)" || { echo "FAIL: no SCAN_CHAINS in flow/*/config.mk"; exit 1; }
	@rm -rf $(ECO_SCAN_DIR)
	@mkdir -p $(ECO_SCAN_DIR)/tile $(ECO_SCAN_DIR)/top
	@cp $(SCAN_TILE_NETLIST) $(ECO_SCAN_DIR)/tile/netlist.v
	@cp $(ECO_DIR)/final.v $(ECO_SCAN_DIR)/top/netlist.v
	@failed=0; \
	echo "mbist_tile, $(SCAN_TILE_NETLIST)"; \
	$(call scan_trace,$(ECO_SCAN_DIR)/tile,$(ECO_SCAN_DIR)/tile/netlist.v,mbist_tile,$(SCAN_TILE_CHAINS)) || failed=1; \
	$(VERIF_ENV) tools/scan_shift.sh $(ECO_SCAN_DIR)/tile $(SRAM_MODELS_TILE) $(ECO_SCAN_DIR)/tile/netlist.v || failed=1; \
	echo "mbist_top, $(ECO_DIR)/final.v"; \
	$(call scan_trace,$(ECO_SCAN_DIR)/top,$(ECO_SCAN_DIR)/top/netlist.v,mbist_top,$(SCAN_TOP_CHAINS),\
	  $(call eco_scan_options,$(ECO_SCAN_DIR),$(ECO_TAKEN))) || failed=1; \
	$(VERIF_ENV) tools/scan_shift.sh $(ECO_SCAN_DIR)/top $(SRAM_MODELS_TOP) $(ECO_SCAN_DIR)/tile/netlist.v \
	  $(ECO_SCAN_DIR)/top/netlist.v || failed=1; \
	if [ $$failed -ne 0 ]; then echo "eco-scan-sim FAILED"; exit 1; fi; \
	echo "eco-scan-sim passed: every chain of both levels shifts its pattern"

# The bad case is the ECO's top traced with its new flip-flop left out of
# the taken list. The trace must name it as a spare on a chain, and a
# trace that finds any other fault fails the case.
eco-scan-spare-case:
	@echo "scan trace of $(ECO_DIR)/final.v without its new flip-flop in the taken list"
	$(call eco_inputs,$(SCAN_TILE_NETLIST) $(ECO_DIR)/final.v $(ECO_TAKEN) $(ECO_CHAINS))
	@rm -rf $(ECO_SCAN_CASE_DIR)
	@mkdir -p $(ECO_SCAN_CASE_DIR)/tile $(ECO_SCAN_CASE_DIR)/top
	@cp $(SCAN_TILE_NETLIST) $(ECO_SCAN_CASE_DIR)/tile/netlist.v
	@$(call scan_trace,$(ECO_SCAN_CASE_DIR)/tile,$(ECO_SCAN_CASE_DIR)/tile/netlist.v,mbist_tile,$(SCAN_TILE_CHAINS)) \
	  > /dev/null || { echo "FAIL: the tile's trace failed, see $(ECO_SCAN_CASE_DIR)/tile/trace.log"; exit 1; }
	@flop=$$($(ECO_FLOP)) || { echo "FAIL: no inserted flip-flop in $(ECO_CHAINS)"; exit 1; }; \
	$(call eco_taken_without,$$flop,$(ECO_SCAN_CASE_DIR)/taken.txt); \
	! $(call scan_trace,$(ECO_SCAN_CASE_DIR)/top,$(ECO_DIR)/final.v,mbist_top,$(SCAN_TOP_CHAINS),\
	  $(call eco_scan_options,$(ECO_SCAN_CASE_DIR),$(ECO_SCAN_CASE_DIR)/taken.txt)) > /dev/null \
	  || { echo "the trace passed with $$flop left out of the taken list"; exit 1; }; \
	grep -qF "  spare flip-flop $$flop is on chain" $(ECO_SCAN_CASE_DIR)/top/trace.log \
	  && grep -q "^[0-9]* scan flip-flops, [0-9]* spare ones left out, 1 faults$$" $(ECO_SCAN_CASE_DIR)/top/trace.log \
	  || { echo "the trace did not judge the spare case"; tail -5 $(ECO_SCAN_CASE_DIR)/top/trace.log; exit 1; }; \
	grep -F "  spare flip-flop $$flop" $(ECO_SCAN_CASE_DIR)/top/trace.log; \
	echo "the scan trace failed on $$flop as a spare on a chain, as it should"


# Targets
ECO_SIGNOFF ?= $(TARGETS_SIGNOFF)/mbist_top_eco2
ECO_SIGNOFF_CONFIG ?= signoff/mbist_top_eco2.toml
ECO_TARGETS_DIR ?= $(BUILD)/targets_eco2

eco-targets:
	@echo "targets of the tile and the ECO'd top, from $(ECO_SIGNOFF) and $(ECO_DIR)/final.def"
	$(call eco_inputs,$(ECO_DIR)/final.def $(ECO_SIGNOFF)/report.json $(ECO_SIGNOFF_CONFIG))
	@mkdir -p $(ECO_TARGETS_DIR)
	@failed=""; \
	echo "IR maps"; $(TARGETS_PYTHON)/ir_maps.py --out $(ECO_TARGETS_DIR) \
	  $(call targets_level,mbist_tile,signoff/mbist_tile.limits.toml) \
	  --level mbist_top $(ECO_SIGNOFF) signoff/mbist_top.limits.toml || failed="$$failed ir"; \
	echo "SRAM power"; $(TARGETS_PYTHON)/sram_power.py --out $(ECO_TARGETS_DIR)/macro_mw.toml \
	  $(call targets_level,mbist_tile,signoff/mbist_tile.toml) \
	  --level mbist_top $(ECO_SIGNOFF) $(ECO_SIGNOFF_CONFIG) || failed="$$failed sram"; \
	echo "Vt mix"; $(TARGETS_PYTHON)/vt_mix.py --def $(TILE_DIR)/final.def --def $(ECO_DIR)/final.def \
	  || failed="$$failed vt"; \
	echo "Floorplan"; $(TARGETS_PYTHON)/floorplan.py $(TARGETS_LEFS:%=--lef %) \
	  --lef $(TILE_VIEWS_DIR)/mbist_tile.lef --tile-placed $(TILE_DIR)/3_place.def \
	  --tile $(TILE_DIR)/final.def --top $(ECO_DIR)/final.def || failed="$$failed floorplan"; \
	echo "Virus duties"; $(TARGETS_PYTHON)/virus_duties.py $(TARGETS_SIGNOFF)/mbist_tile/report.json \
	  $(ECO_SIGNOFF)/report.json || failed="$$failed virus"; \
	if [ -n "$$failed" ]; then echo "eco-targets FAILED:$$failed"; exit 1; fi; \
	echo "eco-targets passed"


# Coupling bound, judged on both readings as for the base layout
ECO_XTALK_OUT ?= $(BUILD)/xtalk_eco2
ECO_XTALK_BEFORE ?=

eco-crosstalk-bound:
	@echo "coupling bound of the ECO'd top in $(ECO_DIR), into $(ECO_XTALK_OUT)"
	$(call eco_inputs,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.v)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crosstalk-bound XTALK_TILE_DIR=$(TILE_DIR) \
	  XTALK_TOP_DIR=$(ECO_DIR) XTALK_OUT=$(ECO_XTALK_OUT) XTALK_JUDGED='bound split' XTALK_BEFORE=$(ECO_XTALK_BEFORE)


# Spare cells
# The tile is unchanged and is checked as for the base layout. The top's
# spares that the ECO took are design cells, listed in ECO_TAKEN.
ECO_SPARE_LOG ?= $(ECO_DIR)/spare_check.log
ECO_SPARE_CASE_DIR := $(ECO_DIR)/spare_check_case

eco-spare-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check-run SPARE_LEVEL=mbist_tile || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-spare-check-run || status=1; \
	exit $$status

eco-spare-check-run:
	@echo "spare cells of mbist_top in $(ECO_DIR)/final.def, taken ones from $(ECO_TAKEN)"
	$(call eco_inputs,$(ECO_DIR)/final.def $(ECO_TAKEN))
	@mkdir -p $(dir $(ECO_SPARE_LOG))
	@set -o pipefail; python3 $(FLOW_SRC)/spare_check.py --def $(ECO_DIR)/final.def --lef $(call spare_lefs,mbist_top) \
	  --liberty $(SPARE_LIBS) --prefix $(SPARE_PREFIX) --clock $(SPARE_CLOCK) --max-distance $(SPARE_MAX_DISTANCE) \
	  $(if $(SPARE_REACH_SKIP),--reach-skip '$(SPARE_REACH_SKIP)') --taken $(ECO_TAKEN) | tee $(ECO_SPARE_LOG)

# The bad case is the ECO's DEF with its new flip-flop left out of the
# taken list. The check must name it as a spare that may be on a chain or
# that has a wired or untied pin, and a fault on any other cell fails the
# case.
eco-spare-check-case:
	@echo "spare cells of $(ECO_DIR)/final.def without the new flip-flop in the taken list"
	$(call eco_inputs,$(ECO_DIR)/final.def $(ECO_TAKEN) $(ECO_CHAINS))
	@rm -rf $(ECO_SPARE_CASE_DIR)
	@mkdir -p $(ECO_SPARE_CASE_DIR)
	@flop=$$($(ECO_FLOP)) || { echo "FAIL: no inserted flip-flop in $(ECO_CHAINS)"; exit 1; }; \
	$(call eco_taken_without,$$flop,$(ECO_SPARE_CASE_DIR)/taken.txt); \
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-spare-check-run \
	  ECO_TAKEN=$(ECO_SPARE_CASE_DIR)/taken.txt ECO_SPARE_LOG=$(ECO_SPARE_CASE_DIR)/check.log \
	  > $(ECO_SPARE_CASE_DIR)/run.log 2>&1 \
	  || { echo "the spare check passed with $$flop left out of the taken list"; exit 1; }; \
	grep "^FAIL: " $(ECO_SPARE_CASE_DIR)/check.log > $(ECO_SPARE_CASE_DIR)/faults.txt; \
	grep -qE "^FAIL: ($$flop may be on a scan chain|(input|output) $$flop/)" $(ECO_SPARE_CASE_DIR)/faults.txt \
	  || { echo "the spare check did not judge the bad case"; tail -5 $(ECO_SPARE_CASE_DIR)/run.log; exit 1; }; \
	! grep -vF "$$flop" $(ECO_SPARE_CASE_DIR)/faults.txt \
	  || { echo "the spare check failed on other cells too"; exit 1; }; \
	cat $(ECO_SPARE_CASE_DIR)/faults.txt; \
	echo "the spare check failed on $$flop as an untaken spare, as it should"


# Hold buffers by cause
eco-hold-causes:
	@echo "hold buffers of the ECO'd top by cause, from $(ECO_RESULTS)"
	$(call eco_inputs,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-causes HOLD_DIR=$(ECO_DIR) HOLD_LEVEL=mbist_top \
	  HOLD_STAGE=6_final
