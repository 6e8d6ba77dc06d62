# Checks of the placed netlists and of the RTL in the simulator

BUILD ?= build
VERIF_DIR := $(BUILD)/verif
VERIF_THREADS ?= 4

SRAM_MODELS_TILE := tb/sram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv \
  models/fakeram7_256x32.sv
SRAM_MODELS_TOP := $(SRAM_MODELS_TILE) models/fakeram_256x128.sv
VERIF_ENV := SIM_CMD='$(SIM_CMD)' THREADS=$(VERIF_THREADS)

.PHONY: scan-sim scan-sim-case scan-spare-case xcheck xcheck-case


# Scan shift simulation
# Each level's final netlist is taken, or its placed one before routing.
# It is copied first, because the flow may rewrite it while the check
# runs. The top's bench includes the tile's netlist, so the tile chains
# are shifted through the top's wiring as well.
SCAN_DIR := $(VERIF_DIR)/scan
SCAN_TILE_NETLIST ?= $(firstword $(wildcard $(BUILD)/mbist_tile/final.v) $(BUILD)/mbist_tile/3_place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/mbist_top/final.v) $(BUILD)/mbist_top/3_place.v)
SCAN_TILE_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/mbist_tile/config.mk)
SCAN_TOP_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/mbist_top/config.mk)
, := ,

# $(1) work folder, $(2) netlist, $(3) module, $(4) chains, $(5) more options
scan_trace = (set -o pipefail; python3 tests/scan/scan_chains.py --netlist $(2) --top $(3) --chains '$(4)' \
  --spare-prefix $(SPARE_PREFIX) --out $(1) $(5) | tee $(1)/trace.log)

scan-sim:
	@test -n "$(SCAN_TILE_CHAINS)" -a -n "$(SCAN_TOP_CHAINS)" || { echo "FAIL: no SCAN_CHAINS in flow/*/config.mk"; exit 1; }
	@for netlist in $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "FAIL: no $$netlist"; exit 1; }; \
	done
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/tile $(SCAN_DIR)/top
	@cp $(SCAN_TILE_NETLIST) $(SCAN_DIR)/tile/netlist.v
	@cp $(SCAN_TOP_NETLIST) $(SCAN_DIR)/top/netlist.v
	@failed=0; \
	echo "mbist_tile, $(SCAN_TILE_NETLIST)"; \
	$(call scan_trace,$(SCAN_DIR)/tile,$(SCAN_DIR)/tile/netlist.v,mbist_tile,$(SCAN_TILE_CHAINS)) || failed=1; \
	$(VERIF_ENV) tools/scan_shift.sh $(SCAN_DIR)/tile $(SRAM_MODELS_TILE) $(SCAN_DIR)/tile/netlist.v || failed=1; \
	echo "mbist_top, $(SCAN_TOP_NETLIST)"; \
	$(call scan_trace,$(SCAN_DIR)/top,$(SCAN_DIR)/top/netlist.v,mbist_top,$(SCAN_TOP_CHAINS),\
	  --block mbist_tile=$(SCAN_DIR)/tile/chains.json --block-netlist $(SCAN_DIR)/tile/netlist.v \
	  --block-instances u_tile_0$(,)u_tile_1$(,)u_tile_2$(,)u_tile_3) || failed=1; \
	$(VERIF_ENV) tools/scan_shift.sh $(SCAN_DIR)/top $(SRAM_MODELS_TOP) $(SCAN_DIR)/tile/netlist.v \
	  $(SCAN_DIR)/top/netlist.v || failed=1; \
	if [ $$failed -ne 0 ]; then echo "scan-sim FAILED"; exit 1; fi; \
	echo "scan-sim passed: every chain of both levels shifts its pattern"

# The bad case is the tile with the scan inputs of two flip-flops of
# chain 1 swapped, which cuts ten flip-flops out into a loop. Both the trace
# and the simulation must judge it, and a run that fails for another
# reason fails here too.
SCAN_CASE_DIR := $(VERIF_DIR)/scan_case

scan-sim-case:
	@test -f $(SCAN_TILE_NETLIST) || { echo "FAIL: no $(SCAN_TILE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)/good
	@cp $(SCAN_TILE_NETLIST) $(SCAN_CASE_DIR)/good/netlist.v
	@$(call scan_trace,$(SCAN_CASE_DIR)/good,$(SCAN_CASE_DIR)/good/netlist.v,mbist_tile,$(SCAN_TILE_CHAINS)) > /dev/null
	@python3 tests/scan/bad_netlist.py --netlist $(SCAN_CASE_DIR)/good/netlist.v \
	  --chains $(SCAN_CASE_DIR)/good/chains.json --chain 1 --places 10,20 --out $(SCAN_CASE_DIR)/netlist.v
	@! $(call scan_trace,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/netlist.v,mbist_tile,$(SCAN_TILE_CHAINS))
	@! $(VERIF_ENV) tools/scan_shift.sh $(SCAN_CASE_DIR) $(SRAM_MODELS_TILE) $(SCAN_CASE_DIR)/netlist.v
	@grep -q "^  chain 1: [0-9]* flip-flops traced" $(SCAN_CASE_DIR)/trace.log \
	  || { echo "the trace did not judge the bad case"; exit 1; }
	@grep -q "^scan_out\[1\] cycle" $(SCAN_CASE_DIR)/sim.log && tail -1 $(SCAN_CASE_DIR)/sim.log | grep -q "SCAN FAIL" \
	  || { echo "the simulation did not judge the bad case"; exit 1; }
	@echo "scan-sim failed on the bad case, as it should"

# A spare flip-flop on a chain must fail the trace. The tile's netlist is
# traced with its FIFO entries named as spares, and they are on the chains.
scan-spare-case:
	@test -f $(SCAN_TILE_NETLIST) || { echo "FAIL: no $(SCAN_TILE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_CASE_DIR)/spare
	@mkdir -p $(SCAN_CASE_DIR)/spare
	@! (set -o pipefail; python3 tests/scan/scan_chains.py --netlist $(SCAN_TILE_NETLIST) --top mbist_tile \
	  --chains '$(SCAN_TILE_CHAINS)' --spare-prefix 'u_fifo_0.g_entry' --out $(SCAN_CASE_DIR)/spare \
	  > $(SCAN_CASE_DIR)/spare/trace.log)
	@grep -m1 "spare flip-flop u_fifo_0.g_entry.* is on chain" $(SCAN_CASE_DIR)/spare/trace.log \
	  || { echo "the trace did not judge the spare case"; exit 1; }
	@echo "the scan trace failed on spare flip-flops on a chain, as it should"


# Four-state simulation of the RTL after reset
XCHECK_DIR := $(VERIF_DIR)/xcheck
XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mbist_top.json'))['files']))")

xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "FAIL: no RTL files in designs/mbist_top.json"; exit 1; }
	@rm -rf $(XCHECK_DIR)
	@$(VERIF_ENV) tools/xcheck.sh $(XCHECK_DIR) $(SRAM_MODELS_TOP) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv

# The bad case takes the reset of rec_valid out of the tile link
XCHECK_CASE_DIR := $(VERIF_DIR)/xcheck_case

xcheck-case:
	@rm -rf $(XCHECK_CASE_DIR)
	@mkdir -p $(XCHECK_CASE_DIR)
	@sed '/if (reset) begin/,/end else/{/rec_valid <= 1.b0;/d}' rtl/tile/mbist_link.sv > $(XCHECK_CASE_DIR)/mbist_link.sv
	@! cmp -s rtl/tile/mbist_link.sv $(XCHECK_CASE_DIR)/mbist_link.sv || { echo "FAIL: the patch did not apply"; exit 1; }
	@! $(VERIF_ENV) tools/xcheck.sh $(XCHECK_CASE_DIR) $(SRAM_MODELS_TOP) \
	  $(patsubst rtl/tile/mbist_link.sv,$(XCHECK_CASE_DIR)/mbist_link.sv,$(XCHECK_RTL)) tests/xcheck/xcheck_tb.sv
	@grep -q "rec_valid of tiles 3 to 0 is" $(XCHECK_CASE_DIR)/sim.log \
	  || { echo "the four-state simulation did not judge the bad case"; exit 1; }
	@echo "xcheck failed on the bad case, as it should"

# The command crossing's alive flag against a copy with it tied to 1: the
# two may differ only in when bist_ready rises, and never while the clk_bist
# side is still in reset, as long as clk_bist gives at least four edges a
# clk_host period. With three the proof must fail, and only that fail counts.
FORMAL_DIR := $(abspath $(BUILD))/formal

.PHONY: alive-proof
alive-proof:
	@mkdir -p $(FORMAL_DIR)
	@cd tests/formal && for task in spec spec_test slow_test cover_spec; do \
	  sby -f --prefix $(FORMAL_DIR)/alive alive.sby $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  grep -q "DONE (PASS" $(FORMAL_DIR)/$$task.log || { echo "FAIL alive proof, task $$task"; tail -5 $(FORMAL_DIR)/$$task.log; exit 1; }; \
	  echo "alive proof, task $$task: pass"; \
	done
	@cd tests/formal && ! sby -f --prefix $(FORMAL_DIR)/alive alive.sby slow > $(FORMAL_DIR)/slow.log 2>&1
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/slow.log || { echo "the alive proof did not fail with three clk_bist edges"; exit 1; }
	@echo "alive proof, task slow: fails, as it should with three clk_bist edges a clk_host period"

# A capture bank's full flag, proved equal to release 3.0's at every cycle
# (full_harness.sv): the read-back copies equal 3.0's flags and pointer one
# cycle behind, from reset on, by induction. The same proof must fail on a
# copy whose flag is taken from the pointer's next value, which is 0x00 in
# the cycle after START as well, and only that fail counts.
FULL_FLAG_RELEASE := 8837ad3
FULL_FLAG_DIR := $(FORMAL_DIR)/full_flag

.PHONY: full-flag-proof
full-flag-proof:
	@rm -rf $(FULL_FLAG_DIR) && mkdir -p $(FULL_FLAG_DIR)/src
	@git show $(FULL_FLAG_RELEASE):rtl/top/mbist_capture_bank.sv \
	  | sed 's/^module mbist_capture_bank (/module mbist_capture_bank_released (/' > $(FULL_FLAG_DIR)/src/bank_released.sv
	@grep -q "^module mbist_capture_bank_released (" $(FULL_FLAG_DIR)/src/bank_released.sv \
	  || { echo "FAIL: release $(FULL_FLAG_RELEASE)'s bank was not laid out"; exit 1; }
	@cp rtl/top/mbist_capture_bank.sv $(FULL_FLAG_DIR)/src/bank.sv
	@sed 's/end else if (accept \&\& pointer_carry \&\& !wrap_mode) begin/end else if (!wrap_mode \&\& (accept ? pointer_next : pointer) == 8'"'"'d0) begin/' \
	  rtl/top/mbist_capture_bank.sv > $(FULL_FLAG_DIR)/src/bank_next_value.sv
	@! cmp -s rtl/top/mbist_capture_bank.sv $(FULL_FLAG_DIR)/src/bank_next_value.sv \
	  || { echo "FAIL: the bad flag was not made"; exit 1; }
	@printf '%s\n' '// SRAM with free read data, for the proof' 'module mbist_sram_256x128 (' \
	  '  input logic clk, input logic enable, input logic write, input logic [7:0] address,' \
	  '  input logic [127:0] write_data, output logic [127:0] read_data);' 'endmodule' \
	  > $(FULL_FLAG_DIR)/src/mbist_sram_256x128.sv
	@cp tests/formal/full_flag.sby tests/formal/full_harness.sv $(FULL_FLAG_DIR)/
	@cd $(FULL_FLAG_DIR) && sby -f full_flag.sby flag > flag.log 2>&1; \
	  grep -q "DONE (PASS" flag.log || { echo "FAIL full flag proof"; tail -5 flag.log; exit 1; }
	@echo "full flag proof: the flag equals release $(FULL_FLAG_RELEASE)'s at every cycle"
	@cd $(FULL_FLAG_DIR) && ! sby -f full_flag.sby next_value > next_value.log 2>&1
	@grep -q "DONE (FAIL" $(FULL_FLAG_DIR)/next_value.log \
	  || { echo "the full flag proof did not fail on the flag from the pointer's next value"; exit 1; }
	@echo "full flag proof, flag from the pointer's next value: fails, as it should"
