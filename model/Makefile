# Protocol models

RUMUR := rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS := 2
TIMEOUT := 300
BUILD := ../build/model

MODELS := message pipeline

# The message model always has an enabled rule, so its drain liveness
# property stands in for deadlock detection.
message_OPTIONS := --deadlock-detection off
pipeline_OPTIONS :=

# Earlier rules and slips, each flipped alone and expected to fail
message_VARIANTS := WALK_RECORDS_COUNT WALK_WAITS_ENQUEUE WALK_AFTER_APPENDS \
  WALKER_HOLDS_FREEZE EMPTY_IS_WALKED
pipeline_VARIANTS := WALKER_LATE COUNT1_EMPTY FROZEN_HOLD DIRECT_WINS \
  WALK_ON_MASK WALK_NEEDS_FROZEN WALK_RETAKE_BYPASS FROZEN_LATE_SLIP PENDING_SLIP

# Other fixes, each flipped alone and expected to pass
pipeline_ALTERNATIVES := FENCE_BY_WALKER

message_RUNS := $(addprefix message-,$(message_VARIANTS))
pipeline_RUNS := $(addprefix pipeline-,$(pipeline_VARIANTS))
pipeline_PASSES := $(addprefix pipeline-,$(pipeline_ALTERNATIVES))

FIRST_ERROR := (Assertion failed|invariant|liveness property|read of undefined|deadlock).*

.PHONY: all models variants clean $(MODELS) $(message_RUNS) $(pipeline_RUNS) $(pipeline_PASSES)

all: models variants

models: $(MODELS) $(pipeline_PASSES)

variants: $(message_RUNS) $(pipeline_RUNS)

$(BUILD):
	mkdir -p $@

# Generate, compile and run one model, $(1) the name, $(2) its source
define build_and_run
	$(RUMUR) --quiet --threads $(THREADS) $($(3)_OPTIONS) --output $(BUILD)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	echo $$? > $(BUILD)/$(1).rc; \
	echo "$(1): $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(BUILD)/$(1).log), $$(( $$(date +%s) - start )) s wall"
endef

# Require a run to find no error, $(1) the name
define expect_pass
	@rc=$$(cat $(BUILD)/$(1).rc); \
	if [ "$$rc" != 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL (exit $$rc) $$(grep -m1 -Eo '$(FIRST_ERROR)' $(BUILD)/$(1).log)"; \
	  echo "$(1): trace in $(BUILD)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1): pass"
endef

# Flip one switch of model $(1) in a copy
define flip
	@grep -Eq '^  $(2): (true|false);' $(1).m || { echo "$(1)-$(2): no such switch"; exit 1; }
	@sed -E '/^  $(2): /{s/true/flipped/;s/false/true/;s/flipped/false/}' $(1).m > $(BUILD)/$(1)-$(2).m
endef

$(MODELS): | $(BUILD)
	@echo "$@: checking"
	$(call build_and_run,$@,$@.m,$@)
	$(call expect_pass,$@)

$(pipeline_PASSES): pipeline-%: | $(BUILD)
	@echo "pipeline-$*: checking the alternative fix"
	$(call flip,pipeline,$*)
	$(call build_and_run,pipeline-$*,$(BUILD)/pipeline-$*.m,pipeline)
	$(call expect_pass,pipeline-$*)

# Require a counterexample from the earlier rule
define variant
	@echo "$(1)-$(2): checking that the earlier rule fails"
	$(call flip,$(1),$(2))
	$(call build_and_run,$(1)-$(2),$(BUILD)/$(1)-$(2).m,$(1))
	@rc=$$(cat $(BUILD)/$(1)-$(2).rc); \
	if [ "$$rc" != 1 ] || ! grep -q 'error(s) found' $(BUILD)/$(1)-$(2).log; then \
	  echo "$(1)-$(2): FAIL, expected a counterexample (exit $$rc)"; \
	  exit 1; \
	fi; \
	echo "$(1)-$(2): fails as expected: $$(grep -m1 -Eo '$(FIRST_ERROR)' $(BUILD)/$(1)-$(2).log)"
endef

$(message_RUNS): message-%: | $(BUILD)
	$(call variant,message,$*)

$(pipeline_RUNS): pipeline-%: | $(BUILD)
	$(call variant,pipeline,$*)

clean:
	rm -rf $(BUILD)
