# ============================================================================
# checks.mk : simulator runs of the rate-switch and reset checks
# ============================================================================

.PHONY: check-rate-switch check-reset-xstate

CHECK_DIR      ?= build/checks
CHECK_CPUS     ?= 6,7
CHECK_THREADS  ?= 2
CHECK_SEED     ?= 1
CHECK_SECONDS  ?= 180
CHECK_PLUSARGS ?=

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL list and the SRAM models come from the design description. An
# empty list fails the check rather than simulating the bench alone.
CHECK_DESIGN := designs/raim_top.json
CHECK_RTL    := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + [m for x in d["macros"] for m in x.get("model", [])]))' $(CHECK_DESIGN) 2> /dev/null)
CHECK_BENCH   = tb/cells/kit_cells.sv tests/rate_switch/check_far_end.sv tests/rate_switch/check_host.sv

RATE_SWITCH_FILES  = $(CHECK_RTL) $(CHECK_BENCH) tests/rate_switch/check_pulse_monitor.sv tests/rate_switch/rate_switch_tb.sv
RESET_XSTATE_FILES = $(CHECK_RTL) $(CHECK_BENCH) tests/reset_xstate/reset_xstate_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only with exit code 0 and the bench's own PASS line. A missing
# tool or file, a crash or the wall-clock limit each give one FAIL line.
# $(call check_run,name,top,files,verdict)
define check_run
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/$(1).log; rc=0; : > $$log; \
	[ -n "$(CHECK_RTL)" ] || { echo "no RTL list from $(CHECK_DESIGN)" >> $$log; rc=2; }; \
	for file in $(3); do [ -f $$file ] || { echo "missing $$file" >> $$log; rc=2; }; done; \
	for tool in poppy taskset timeout; do command -v $$tool > /dev/null || { echo "$$tool not found" >> $$log; rc=2; }; done; \
	if [ $$rc -eq 0 ]; then \
	  printf '%s\n' $(3) > $(CHECK_DIR)/$(1).f; \
	  taskset -c $(CHECK_CPUS) timeout $(CHECK_SECONDS) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps \
	    -f $(CHECK_DIR)/$(1).f --top $(2) --seed $(CHECK_SEED) $(CHECK_PLUSARGS) >> $$log 2>&1; rc=$$?; \
	fi; \
	verdict=$$(grep -m1 -E '^$(4) (PASS|FAIL)' $$log); \
	if [ $$rc -eq 0 ] && [ "$${verdict#$(4) PASS}" != "$$verdict" ]; then \
	  echo "$(1): PASS ($${verdict#*: })"; \
	else \
	  reason="exit code $$rc"; \
	  [ $$rc -eq 124 ] && reason="time-out after $(CHECK_SECONDS) s"; \
	  [ $$rc -eq 2 ] && [ -z "$$verdict" ] && reason=$$(head -n 1 $$log); \
	  echo "$(1): FAIL ($${verdict:-no verdict}, $$reason, log $$log)"; \
	  exit 1; \
	fi
endef

check-rate-switch:
	$(call check_run,check-rate-switch,rate_switch_tb,$(RATE_SWITCH_FILES),RATE SWITCH)

check-reset-xstate:
	$(call check_run,check-reset-xstate,reset_xstate_tb,$(RESET_XSTATE_FILES),RESET XSTATE)
