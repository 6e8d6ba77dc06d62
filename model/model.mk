# Murphi models of the record path and the merge buffer (make model, outside CI)

MODEL_BUILD := build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODELS := record_path merge_buffer

.PHONY: model model-mutants

model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^\s+[0-9]+ states, ' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED (exit $$status, log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each mutant breaks one rule and must fail with the named check.
MODEL_MUTANTS := \
  record_path@@hold_late@@'s/^  HIGH_WATER: .*/  HIGH_WATER: FIFO_DEPTH;/'@@'reservations fit the FIFO' \
  record_path@@mark_minus_one@@'s/^  HIGH_WATER: .*/  HIGH_WATER: FIFO_DEPTH - 1;/'@@'reservations fit the FIFO' \
  record_path@@ready_late@@'s/^  READY_LIMIT: .*/  READY_LIMIT: 2;/'@@'beat into a full input buffer' \
  record_path@@no_flush@@'s/flush := stopped & path_empty();/flush := false;/'@@'record path did not drain after release' \
  merge_buffer@@idle_retire@@'s/elsif drained & victim/elsif victim/'@@'entry written before its age limit' \
  merge_buffer@@retire_drops_hit@@'s/if entry\[i\].key = incoming.key then/if entry[i].key = incoming.key \& entry[i].age < AGE_LIMIT then/'@@'repeat within the age limit missed its entry'

model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutants
	@for mutant in $(MODEL_MUTANTS); do \
	  model=$${mutant%%@@*}; rest=$${mutant#*@@}; \
	  name=$${rest%%@@*}; rest=$${rest#*@@}; \
	  edit=$${rest%%@@*}; message=$${rest#*@@}; \
	  base=$(MODEL_BUILD)/mutants/$$name; \
	  sed -e "$$edit" model/$$model.m > $$base.m; \
	  if cmp -s model/$$model.m $$base.m; then echo "mutant $$name left $$model unchanged"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if grep -q "$$message" $$base.log; then echo "mutant $$name caught: $$message"; \
	  else echo "mutant $$name NOT caught (log in $$base.log)"; exit 1; fi; \
	done
