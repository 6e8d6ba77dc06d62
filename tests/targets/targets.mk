# Targets that sign-off does not measure, judged on each level's sign-off run and layout

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TARGETS_DIR := $(BUILD)/targets
TARGETS_SIGNOFF ?= $(BUILD)/signoff
TARGETS_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
TARGETS_LEFS := $(foreach vt,R L SL,$(TARGETS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128,$(TARGETS_LEF_DIR)/$(name).lef)
TARGETS_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/targets

# $(1) level, $(2) second file of that level
targets_level = --level $(1) $(TARGETS_SIGNOFF)/$(1) $(2)

TARGETS_IR = $(TARGETS_PYTHON)/ir_maps.py --out $(TARGETS_DIR) \
  $(call targets_level,mbist_tile,signoff/mbist_tile.limits.toml) \
  $(call targets_level,mbist_top,signoff/mbist_top.limits.toml)
TARGETS_SRAM = $(TARGETS_PYTHON)/sram_power.py --out $(TARGETS_DIR)/macro_mw.toml \
  $(call targets_level,mbist_tile,signoff/mbist_tile.toml) \
  $(call targets_level,mbist_top,signoff/mbist_top.toml)
TARGETS_VT = $(TARGETS_PYTHON)/vt_mix.py --def $(BUILD)/mbist_tile/final.def --def $(BUILD)/mbist_top/final.def
TARGETS_FLOORPLAN = $(TARGETS_PYTHON)/floorplan.py $(TARGETS_LEFS:%=--lef %) \
  --lef $(BUILD)/mbist_tile/views/mbist_tile.lef --tile-placed $(BUILD)/mbist_tile/3_place.def \
  --tile $(BUILD)/mbist_tile/final.def --top $(BUILD)/mbist_top/final.def
TARGETS_VIRUS = $(TARGETS_PYTHON)/virus_duties.py $(TARGETS_SIGNOFF)/mbist_tile/report.json \
  $(TARGETS_SIGNOFF)/mbist_top/report.json

.PHONY: targets ir-maps targets-cases

# Every group runs, and any miss fails the target at the end.
targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=""; \
	echo "IR maps"; $(TARGETS_IR) || failed="$$failed ir"; \
	echo "SRAM power"; $(TARGETS_SRAM) || failed="$$failed sram"; \
	echo "Vt mix"; $(TARGETS_VT) || failed="$$failed vt"; \
	echo "Floorplan"; $(TARGETS_FLOORPLAN) || failed="$$failed floorplan"; \
	echo "Virus duties"; $(TARGETS_VIRUS) || failed="$$failed virus"; \
	if [ -n "$$failed" ]; then echo "targets FAILED:$$failed"; exit 1; fi; \
	echo "targets passed"

ir-maps:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_IR)

# Each check on its bad cases: a miss, and an input that it cannot read.
# Each must fail, and for the reason expected, or the case fails.
TARGETS_CASES := tests/cases/targets
TARGETS_CASE_DIR := $(TARGETS_DIR)/cases

# $(1) log name, $(2) line that the log must hold, $(3) command
define targets_case
	@! $(3) > $(TARGETS_CASE_DIR)/$(1).log 2>&1 || { echo "FAIL: $(1) passed"; exit 1; }
	@grep -q -- "$(2)" $(TARGETS_CASE_DIR)/$(1).log || { echo "FAIL: $(1) failed otherwise"; cat $(TARGETS_CASE_DIR)/$(1).log; exit 1; }
	@echo "$(1) failed, as it should: $$(grep -m1 -- "$(2)" $(TARGETS_CASE_DIR)/$(1).log)"
endef

targets-cases:
	@rm -rf $(TARGETS_CASE_DIR)
	@mkdir -p $(TARGETS_CASE_DIR)/sram_unknown/power
	@cp -r $(TARGETS_CASES)/ir_drop $(TARGETS_CASE_DIR)/ir_unparsed
	@sed -i '4s/,0\.[0-9]*$$/,n\/a/' $(TARGETS_CASE_DIR)/ir_unparsed/ir/VSS.voltage.csv
	@sed 's/fakeram_256x128/fakeram7_64x21/' $(TARGETS_CASES)/sram/power/instances.tsv \
	  > $(TARGETS_CASE_DIR)/sram_unknown/power/instances.tsv
	@sed '/END COMPONENTS/,$$d' $(TARGETS_CASES)/vt_tile.def > $(TARGETS_CASE_DIR)/vt_cut.def
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['bench_issue_fraction_lowest']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(TARGETS_CASES)/virus_report.json $(TARGETS_CASE_DIR)/virus_short.json
	$(call targets_case,ir_drop,FAIL total VDD,$(TARGETS_PYTHON)/ir_maps.py --out $(TARGETS_CASE_DIR) \
	  --level mbist_tile $(TARGETS_CASES)/ir_drop signoff/mbist_tile.limits.toml \
	  --level mbist_top $(TARGETS_CASES)/ir_drop signoff/mbist_top.limits.toml)
	$(call targets_case,ir_unparsed,FAIL cannot run: .*line 4,$(TARGETS_PYTHON)/ir_maps.py --out $(TARGETS_CASE_DIR) \
	  --level mbist_tile $(TARGETS_CASE_DIR)/ir_unparsed signoff/mbist_tile.limits.toml)
	$(call targets_case,sram_setting,FAIL mbist_top fakeram_256x64: configured 0.5,$(TARGETS_PYTHON)/sram_power.py \
	  --out $(TARGETS_CASE_DIR)/macro_mw.toml --level mbist_top $(TARGETS_CASES)/sram $(TARGETS_CASES)/sram/config.toml)
	$(call targets_case,sram_unknown,FAIL cannot run: .*fakeram7_64x21,$(TARGETS_PYTHON)/sram_power.py \
	  --out $(TARGETS_CASE_DIR)/macro_mw.toml \
	  --level mbist_top $(TARGETS_CASE_DIR)/sram_unknown $(TARGETS_CASES)/sram/config.toml)
	$(call targets_case,vt_share,FAIL overall,$(TARGETS_PYTHON)/vt_mix.py \
	  --def $(TARGETS_CASES)/vt_tile.def --def $(TARGETS_CASES)/vt_top.def)
	$(call targets_case,vt_cut,FAIL cannot run,$(TARGETS_PYTHON)/vt_mix.py \
	  --def $(TARGETS_CASE_DIR)/vt_cut.def --def $(TARGETS_CASES)/vt_top.def)
	$(call targets_case,floorplan,5 of the floorplan targets missed,$(TARGETS_PYTHON)/floorplan.py \
	  $(TARGETS_LEFS:%=--lef %) --lef $(TARGETS_CASES)/tile.lef \
	  --tile-placed $(TARGETS_CASES)/floorplan_tile_placed.def --tile $(TARGETS_CASES)/floorplan_tile.def \
	  --top $(TARGETS_CASES)/floorplan_top.def)
	$(call targets_case,floorplan_no_lef,FAIL cannot run: no LEF,$(TARGETS_PYTHON)/floorplan.py \
	  --lef $(TARGETS_CASES)/tile.lef --tile-placed $(TARGETS_CASES)/floorplan_tile_placed.def \
	  --tile $(TARGETS_CASES)/floorplan_tile.def --top $(TARGETS_CASES)/floorplan_top.def)
	$(call targets_case,virus_duty,2 of the virus duties missed,$(TARGETS_PYTHON)/virus_duties.py \
	  $(TARGETS_CASES)/virus_report.json)
	$(call targets_case,virus_short,FAIL cannot run: .*bench_issue_fraction_lowest,$(TARGETS_PYTHON)/virus_duties.py \
	  $(TARGETS_CASE_DIR)/virus_short.json)
	@echo "every target check failed on its bad cases"
