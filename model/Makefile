# ============================================================================
# Makefile : model checking of the port ordering protocol
# ============================================================================

BUILD      ?= $(abspath ../build/model)
CASES      ?= $(abspath ../tests/cases/ordering)
THREADS    ?= 2
CPUS       ?=
TIME_LIMIT ?= 300
CC         ?= cc
RUMUR      ?= rumur

PIN := $(if $(CPUS),taskset -c $(CPUS))

DEADLOCK_raim_messages       := stuck
DEADLOCK_raim_order_pipeline := stuttering

# Each model runs in cut-down configurations, since the full size takes far longer than the time limit.
# The collide run has no scrub, so it keeps no reserve, and takes two slots and
# seven log places so that three partial writes behind a read can meet. The
# scrubs run needs a second scrub to start while the first write-back still
# holds its entry.
CONFIG_messages_resets  := raim_messages SCRUBS=0
CONFIG_messages_scrub   := raim_messages LINK_RESETS=0 CORE_RESETS=0
CONFIG_messages_small   := raim_messages COMMANDS=2
CONFIG_pipeline_faults  := raim_order_pipeline COMMANDS=3
CONFIG_pipeline_collide := raim_order_pipeline COMMANDS=4 FAULTS=0 SCRUBS=0 SLOTS=2 LOG_DEPTH=7 RESERVE_SLOTS=0 RESERVE_ENTRIES=0 RESERVE_ITEMS=0
CONFIG_pipeline_scrubs  := raim_order_pipeline COMMANDS=3 FAULTS=0 SCRUBS=2

RUNS := messages_resets messages_scrub messages_small pipeline_faults pipeline_collide pipeline_scrubs

.PHONY: all counterexamples clean
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(RUNS)))

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Generate, compile and run
# ----------------------------------------------------------------------------

# $(1) source model, $(2) generated model, $(3) NAME=VALUE constants, $(4) rule switched off
define configure
	@cp $(1) $(2)
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name *: .*;/  $$name : $$value;/" $(2); \
	  grep -q "^  $$name : $$value;" $(2) || { echo "no constant $$name in $(1)"; exit 1; }; \
	done
	@if [ -n "$(4)" ]; then \
	  sed -i "s/^  $(4) *: true;/  $(4) : false;/" $(2); \
	  grep -q "^  $(4) : false;" $(2) || { echo "no rule $(4) in $(1)"; exit 1; }; \
	fi
endef

# $(1) run name, $(2) model base name
define verify
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(2)) \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; $(PIN) timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(BUILD)/$(1).status
endef

$(BUILD)/%.pass: $(wildcard *.m) | $(BUILD)
	@rm -f $@
	$(call configure,$(firstword $(CONFIG_$*)).m,$(BUILD)/$*.m,$(wordlist 2,99,$(CONFIG_$*)),)
	$(call verify,$*,$(firstword $(CONFIG_$*)))
	@status=$$(cat $(BUILD)/$*.status); \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: failed, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------

# Every case names its model run, the rule that is switched off and the failure expected.
counterexamples: | $(BUILD)
	@test -n "$$(ls $(CASES)/*.txt 2>/dev/null)" || { echo "no cases in $(CASES)"; exit 1; }
	@failures=0; \
	for case in $(CASES)/*.txt; do \
	  name=$$(basename $$case .txt); \
	  run=$$(sed -n 's/^Model run: *//p' $$case); \
	  rule=$$(sed -n 's/^Rule removed: *//p' $$case); \
	  expect=$$(sed -n 's/^Failure: *//p' $$case); \
	  $(MAKE) --no-print-directory -s $(BUILD)/ce_$$name.status RUN=$$run RULE=$$rule CASE=$$name || exit 1; \
	  status=$$(cat $(BUILD)/ce_$$name.status); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$$expect" $(BUILD)/ce_$$name.log; then \
	    echo "$$name: fails as expected ($$expect)"; \
	  else \
	    echo "$$name: expected failure not seen, status $$status, see $(BUILD)/ce_$$name.log"; failures=$$((failures + 1)); \
	  fi; \
	done; \
	test $$failures -eq 0

$(BUILD)/ce_%.status: $(wildcard *.m) $(CASES)/%.txt | $(BUILD)
	$(call configure,$(firstword $(CONFIG_$(RUN))).m,$(BUILD)/ce_$*.m,$(wordlist 2,99,$(CONFIG_$(RUN))),$(RULE))
	$(call verify,ce_$*,$(firstword $(CONFIG_$(RUN))))

clean:
	rm -rf $(BUILD)
