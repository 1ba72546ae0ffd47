# Protocol model checks

MODEL_BUILD ?= build/model
MODEL_SOURCE ?= model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur
MODEL_CC ?= gcc

MODEL_NAMES := messages pipeline

# Rejected rules, as model:constant:value, each of which must give a counterexample
MODEL_MUTANTS := \
  messages:QUIET_TIME:false \
  pipeline:QUIET_TIME:false \
  pipeline:BYPASS_WAITS_FOR_READ:false \
  pipeline:ROOM_FROM_NEXT_COUNT:false

.PHONY: model model-mutants first-reads
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) model-mutants first-reads

$(MODEL_BUILD):
	mkdir -p $@

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier and require a finished run with no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@start=$$(date +%s); \
	rc=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then echo "model: $* did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,/^$$/p' $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED (exit $$rc), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed, $$(grep 'rules fired in' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$seconds s wall"
	@touch $@

# Flip each rejected rule and require the counterexample
model-mutants: $(MODEL_NAMES:%=$(MODEL_SOURCE)/%.m) | $(MODEL_BUILD)
	@for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(MODEL_BUILD)/mutant_$${name}_$$constant; \
	  echo "model: $$name with $$constant = $$value must fail"; \
	  sed "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  grep -q "^  $$constant: $$value;" $$base.m || { echo "model: constant $$constant not found in $(MODEL_SOURCE)/$$name.m"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  rc=0; timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q "error(s) found" $$base.log; then \
	    echo "model: $$name with $$constant = $$value gave no counterexample (exit $$rc)"; exit 1; \
	  fi; \
	  echo "model:   caught: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

# Search the log write buffer and its read hold, and show that the search fails without the hold
first-reads:
	python3 $(MODEL_SOURCE)/first_reads.py
	@echo "model: the search must fail without the read hold"
	@if python3 $(MODEL_SOURCE)/first_reads.py --no-hold; then \
	  echo "model: the buffer never overflows without the hold, the search is not telling"; exit 1; \
	fi
