# Top-level testbench, built and run in Verilator for development

BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 0.909
VERILATOR    ?= verilator

# Runs as the sign-off configuration lists them, with a colon between
# plusargs: algorithms:gaps runs +test=algorithms +gaps
BENCH_RUNS := virus_workload algorithms:gaps merge:capture_mode collision overflow \
              capture_full reset_host reset_host:gaps:seed=2:host_phase_ns=0.61 \
              reset_bist reset_bist:gaps:host_phase_ns=3.05 \
              reset_bist:period_ns=0.6:host_phase_ns=1.3 commands:gaps

BENCH_FLAGS := --binary --timing -O1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
               --top-module mbist_tb -j $(BENCH_JOBS)

BENCH_SOURCES := $(shell grep -v '^-f' tb/bench.f) \
                 $(shell sed -n 's/^-f //p' tb/bench.f | xargs cat) \
                 $(shell sed -n 's/^-f //p' tb/bench.f) \
                 tb/bench.f $(wildcard tb/cells/*.sv)

.PHONY: bench bench-build

# Every run, with its verdict and wall time
bench: $(BENCH_DIR)/mbist_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/:/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ':=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/mbist_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-44s %s %6.2f s\n' "$$run" $$verdict $$seconds; \
	done; \
	printf '%-44s      %6.2f s\n' "all runs" $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	exit $$failed

bench-build: $(BENCH_DIR)/mbist_tb

# The kit's clock gate has no model that Verilator reads, so this build
# adds a behavioural one
$(BENCH_DIR)/mbist_tb: $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o ../mbist_tb \
	  $(wildcard tb/cells/*.sv) -f tb/bench.f > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)
