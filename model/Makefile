# =============================================================================
# Makefile : Murphi models, checked with rumur
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS := 2

# Variants run on one thread, so that their counterexample repeats exactly
VARIANT_THREADS := 1
LIMIT   := 300

RUMUR   ?= rumur
CC      := cc
CFLAGS  := -std=gnu11 -O2 -mcx16

MODELS  := mrs_picker mrs_merge

# Variants, each with the assertion that must stop it
VARIANTS            := picker_rule3 picker_arrival merge_short_reset merge_early_recovery
picker_rule3_from   := mrs_picker
picker_rule3_mutant := 1
picker_rule3_error  := head entry waits while commands issue without end
picker_arrival_from   := mrs_picker
picker_arrival_mutant := 2
picker_arrival_error  := entry state bits match the bank table
merge_short_reset_from   := mrs_merge
merge_short_reset_mutant := 1
merge_short_reset_error  := queue credit with no frame outstanding
merge_early_recovery_from   := mrs_merge
merge_early_recovery_mutant := 2
merge_early_recovery_error  := burst carries another read's data

.PHONY: all models variants clean $(MODELS) $(VARIANTS)
.DELETE_ON_ERROR:
.SECONDARY:

all: models variants

models: $(MODELS)

variants: $(VARIANTS)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# A variant is its model with the MUTANT constant changed; a model whose
# constant line is missing makes no variant.
$(BUILD)/variant_%.m: | $(BUILD)
	grep -q '^  MUTANT *: 0;' $($*_from).m
	sed 's/^\(  MUTANT *:\) 0;/\1 $($*_mutant);/' $($*_from).m > $@

$(BUILD)/variant_picker_rule3.m $(BUILD)/variant_picker_arrival.m: mrs_picker.m
$(BUILD)/variant_merge_short_reset.m $(BUILD)/variant_merge_early_recovery.m: mrs_merge.m

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/variant_%.c: $(BUILD)/variant_%.m
	$(RUMUR) --threads $(VARIANT_THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run that times out, crashes or prints no summary fails.
$(MODELS): %: $(BUILD)/%.verifier
	@status=0; \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: PASS, $$summary"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(LIMIT) s"; exit 1; \
	else \
	  echo "$*: FAIL (exit $$status), $$summary"; \
	  grep -m 3 -E 'failed|Error|error' $(BUILD)/$*.log; \
	  echo "trace in $(BUILD)/$*.log"; exit 1; \
	fi

$(VARIANTS): %: $(BUILD)/variant_%.verifier
	@status=0; \
	timeout $(LIMIT) $< > $(BUILD)/variant_$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/variant_$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 1 ] && grep -q -F "$($*_error)" $(BUILD)/variant_$*.log; then \
	  echo "$*: FAILS AS EXPECTED ($($*_error)), $$summary"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: time-out after $(LIMIT) s, expected a counterexample"; exit 1; \
	else \
	  echo "$*: expected \"$($*_error)\", got exit $$status, $$summary"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
