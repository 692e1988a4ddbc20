# ============================================================================
# checks.mk : simulator runs of the project's own checks
# ============================================================================

.PHONY: check-rate-switch check-rate-switch-netlist check-reset-xstate check-read-latency check-read-latency-slow check-scan-shift \
        check-read-latency-lost check-read-latency-late \
        check-core-reset check-core-reset-slow check-core-reset-write-ack check-register-readback check-unit-top check-unit-port check-review \
        check-order-head-reset check-poison check-port-poison \
        check-rate-link-reset-request check-rate-link-reset-mux check-rate-both-resets \
        check-core-reset-short check-link-reset-short check-write-ack-burst \
        check-late-rejoin check-mark-move check-skip-steady check-skip-twice check-skip-marked \
        check-switch-reset check-rejoin-skew check-rejoin-number check-port-skew check-late-one \
        check-late-burst check-late-two check-late-burst-port check-late-codeword check-skip-return check-lead-skip check-lead-skip-window \
        check-late-unseen check-late-unseen-window check-rejoin-leading check-lost-return check-late-quiet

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
CHECK_BENCH   = tb/cells/kit_cells.sv tests/rate_switch/check_far_end.sv tests/rate_switch/check_host.sv \
                tests/common/check_harness.sv tb/raim_clock_mux_checks.sv

RATE_SWITCH_FILES  = $(CHECK_RTL) $(CHECK_BENCH) tests/rate_switch/check_pulse_monitor.sv tests/rate_switch/rate_switch_tb.sv
RESET_XSTATE_FILES = $(CHECK_RTL) $(CHECK_BENCH) tests/reset_xstate/reset_xstate_tb.sv
READ_LATENCY_FILES = $(CHECK_RTL) $(CHECK_BENCH) tests/read_latency/read_latency_monitor.sv tests/read_latency/read_latency_tb.sv
CORE_RESET_FILES   = $(CHECK_RTL) $(CHECK_BENCH) tests/core_reset/core_reset_tb.sv
READBACK_FILES     = $(CHECK_RTL) $(CHECK_BENCH) tests/register_readback/register_readback_tb.sv
POISON_FILES       = $(CHECK_RTL) $(CHECK_BENCH) tests/poison/poison_tb.sv
LATE_BURST_FILES   = $(CHECK_RTL) $(CHECK_BENCH) tests/late_burst/late_burst_tb.sv
SKIP_RETURN_FILES  = $(CHECK_RTL) $(CHECK_BENCH) tests/skip_return/skip_return_tb.sv
LINK_RESET_FILES   = $(CHECK_RTL) $(CHECK_BENCH) tests/rate_switch/check_pulse_monitor.sv \
                     tests/rate_link_reset/rate_link_reset_tb.sv

# The unit testbench of the top has its own list, with a stand-in for the
# partition. Comment lines of the list are dropped.
UNIT_TOP_LIST  = tests/unit/top/files.f
UNIT_TOP_FILES = $(shell sed -e '/^[[:space:]]*\/\//d' $(UNIT_TOP_LIST) 2> /dev/null)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only with exit code 0 and the bench's own PASS line. A missing
# tool or input, a failed preparation, a crash or the wall-clock limit each
# give one FAIL line. Generated files join the file list after preparation.
# $(call check_sim,name,top,inputs,verdict,options,preparation,generated)
define check_sim
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/$(1).log; rc=0; : > $$log; \
	for file in $(3); do [ -f $$file ] || { echo "missing $$file" >> $$log; rc=2; }; done; \
	for tool in poppy taskset timeout python3; do command -v $$tool > /dev/null || { echo "$$tool not found" >> $$log; rc=2; }; done; \
	if [ $$rc -eq 0 ]; then { $(or $(6),true); } >> $$log 2>&1 || rc=2; fi; \
	if [ $$rc -eq 0 ]; then \
	  printf '%s\n' $(3) $(7) > $(CHECK_DIR)/$(1).f; \
	  taskset -c $(CHECK_CPUS) timeout $(CHECK_SECONDS) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps \
	    -f $(CHECK_DIR)/$(1).f --top $(2) --seed $(CHECK_SEED) $(5) $(CHECK_PLUSARGS) >> $$log 2>&1; rc=$$?; \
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

# RTL runs, which fail on an empty RTL list
# $(call check_run,name,top,files,verdict)
check_run = $(call check_sim,$(1),$(2),$(3),$(4),,test -n "$(CHECK_RTL)" || { echo "no RTL list from $(CHECK_DESIGN)"; false; })

check-rate-switch:
	$(call check_run,check-rate-switch,rate_switch_tb,$(RATE_SWITCH_FILES),RATE SWITCH)

check-reset-xstate:
	$(call check_run,check-reset-xstate,reset_xstate_tb,$(RESET_XSTATE_FILES),RESET XSTATE)

check-read-latency:
	$(call check_run,check-read-latency,read_latency_tb,$(READ_LATENCY_FILES),READ LATENCY)

check-read-latency-slow:
	$(call check_sim,check-read-latency-slow,read_latency_tb,$(READ_LATENCY_FILES),READ LATENCY,+rate=slow,test -n "$(CHECK_RTL)" || { echo "no RTL list from $(CHECK_DESIGN)"; false; })

# ----------------------------------------------------------------------------
# Faults that an RTL assertion must catch
# ----------------------------------------------------------------------------

# The bench applies a fault and notes it, and the simulator exits 1 on a
# failed assertion. A run passes only with exit code 1, the bench's note and
# a failure that the simulator reports in the scope of the assertion, or of
# one whose name extends it. Exit code 0, other failures alone, a time-out or
# a missing tool or input each fail.
# $(call check_fault,name,top,files,assertion,fault)
define check_fault
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/$(1).log; rc=0; : > $$log; \
	for file in $(3); do [ -f $$file ] || { echo "missing $$file" >> $$log; rc=2; }; done; \
	for tool in poppy taskset timeout awk; do command -v $$tool > /dev/null || { echo "$$tool not found" >> $$log; rc=2; }; done; \
	[ -n "$(CHECK_RTL)" ] || { echo "no RTL list from $(CHECK_DESIGN)" >> $$log; rc=2; }; \
	if [ $$rc -eq 0 ]; then \
	  printf '%s\n' $(3) > $(CHECK_DIR)/$(1).f; \
	  taskset -c $(CHECK_CPUS) timeout $(CHECK_SECONDS) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps \
	    -f $(CHECK_DIR)/$(1).f --top $(2) --seed $(CHECK_SEED) +fault=$(5) $(CHECK_PLUSARGS) >> $$log 2>&1; rc=$$?; \
	fi; \
	applied=$$(grep -c -E '^NOTE [0-9.]+ ns: fault $(5),' $$log); \
	failure=$$(awk 'previous ~ /^ERROR: / && /Scope: [^ ]*\.$(4)[a-z_]*$$/ { print previous; exit } { previous = $$0 }' $$log); \
	if [ $$rc -eq 1 ] && [ $$applied -gt 0 ] && [ -n "$$failure" ]; then \
	  echo "$(1): PASS (fault $(5) caught: $${failure#ERROR: })"; \
	else \
	  reason="exit code $$rc"; \
	  [ $$rc -eq 124 ] && reason="time-out after $(CHECK_SECONDS) s"; \
	  [ $$rc -eq 2 ] && [ $$applied -eq 0 ] && reason=$$(head -n 1 $$log); \
	  [ $$applied -eq 0 ] && reason="$$reason, fault $(5) not applied"; \
	  [ -z "$$failure" ] && reason="$$reason, no failure of $(4)"; \
	  echo "$(1): FAIL ($$reason, log $$log)"; \
	  exit 1; \
	fi
endef

# A beat of port 1 lost, or one cycle late, between its decoder and
# rd_valid. The partition's read_latency assertion must report both.
READ_LATENCY_ASSERTION = u_port1.read_latency

check-read-latency-lost:
	$(call check_fault,check-read-latency-lost,read_latency_tb,$(READ_LATENCY_FILES),$(READ_LATENCY_ASSERTION),lost_beat)

check-read-latency-late:
	$(call check_fault,check-read-latency-late,read_latency_tb,$(READ_LATENCY_FILES),$(READ_LATENCY_ASSERTION),late_beat)

# ----------------------------------------------------------------------------
# Core reset, register read-back and credit pools
# ----------------------------------------------------------------------------

# $(call check_case,name,top,files,verdict,options)
check_case = $(call check_sim,$(1),$(2),$(3),$(4),$(5),test -n "$(CHECK_RTL)" || { echo "no RTL list from $(CHECK_DESIGN)"; false; })

check-core-reset:
	$(call check_case,check-core-reset,core_reset_tb,$(CORE_RESET_FILES),CORE RESET,+case=traffic)

check-core-reset-slow:
	$(call check_case,check-core-reset-slow,core_reset_tb,$(CORE_RESET_FILES),CORE RESET,+case=slow_port)

check-core-reset-write-ack:
	$(call check_case,check-core-reset-write-ack,core_reset_tb,$(CORE_RESET_FILES),CORE RESET,+case=write_ack)

check-register-readback:
	$(call check_case,check-register-readback,register_readback_tb,$(READBACK_FILES),REGISTER READBACK)

check-core-reset-short:
	$(call check_case,check-core-reset-short,core_reset_tb,$(CORE_RESET_FILES),CORE RESET,+case=short_core)

check-link-reset-short:
	$(call check_case,check-link-reset-short,core_reset_tb,$(CORE_RESET_FILES),CORE RESET,+case=short_link)

# One test of the unit testbench, chosen by TEST
TEST ?= credits

check-unit-top:
	$(call check_sim,check-unit-top-$(TEST),raim_top_unit_tb,$(UNIT_TOP_FILES),BENCH,+test=$(TEST),test -n "$(UNIT_TOP_FILES)" || { echo "no sources in $(UNIT_TOP_LIST)"; false; })

# One test of the partition's unit testbench, chosen by TEST. UNIT_PORT_DEPTH
# sets the bench's ALIGN_DEPTH, and its default stands when it is empty.
UNIT_PORT_LIST  = tests/unit/port/raim_port_tb.f
UNIT_PORT_FILES = $(shell sed -e '/^[[:space:]]*\/\//d' $(UNIT_PORT_LIST) 2> /dev/null)
UNIT_PORT_DEPTH ?=
UNIT_PORT_ARGS  ?=
UNIT_PORT_NAME  ?= $(TEST)

check-unit-port:
	$(call check_sim,check-unit-port-$(UNIT_PORT_NAME),raim_port_tb,$(UNIT_PORT_FILES),BENCH,+test=$(TEST) $(UNIT_PORT_ARGS) $(if $(UNIT_PORT_DEPTH),-GALIGN_DEPTH=$(UNIT_PORT_DEPTH)),test -n "$(UNIT_PORT_FILES)" || { echo "no sources in $(UNIT_PORT_LIST)"; false; })

# ----------------------------------------------------------------------------
# Repairs after release 1.3.2
# ----------------------------------------------------------------------------

# A link reset in the cycle in which the issue log's head passes an item
check-order-head-reset:
	$(MAKE) --no-print-directory check-unit-top TEST=head_reset

# Poisoned lines under every mark, and full-line writes of any value
check-poison:
	$(call check_case,check-poison,poison_tb,$(POISON_FILES),POISON)

check-port-poison:
	$(MAKE) --no-print-directory check-unit-port TEST=poison

# Link reset of port 0 in mid rate switch: one core cycle after rate_set,
# and just after the mux select has moved
check-rate-link-reset-request:
	$(call check_case,check-rate-link-reset-request,rate_link_reset_tb,$(LINK_RESET_FILES),RATE LINK RESET,+case=request)

check-rate-link-reset-mux:
	$(call check_case,check-rate-link-reset-mux,rate_link_reset_tb,$(LINK_RESET_FILES),RATE LINK RESET,+case=mux)

# Core and link reset together while the mux switches to slow, on every
# port, for a sweep of fall offsets, widths and release gaps
check-rate-both-resets:
	$(call check_case,check-rate-both-resets,rate_link_reset_tb,$(LINK_RESET_FILES),RATE LINK RESET,+case=both_resets)

# Acknowledges of consecutive port cycles
check-write-ack-burst:
	@$(MAKE) --no-print-directory check-unit-port TEST=wack_burst

# A late channel rejoining after its mark is cleared, at depth 8
check-late-rejoin:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_rejoin UNIT_PORT_DEPTH=8

# The mark moving from channel 1 to 2 while a line arrives
check-mark-move:
	@$(MAKE) --no-print-directory check-unit-port TEST=mark_move

# A channel silent for one answer under reads that never leave the link
# quiet for the response limit, then a CRC failure on another channel, at
# the built depth
check-skip-steady:
	@$(MAKE) --no-print-directory check-unit-port TEST=skip_steady UNIT_PORT_DEPTH=4

# The same with two answers skipped, at depth 6, whose skew window is two
# beats
check-skip-twice:
	@$(MAKE) --no-print-directory check-unit-port TEST=skip_twice UNIT_PORT_DEPTH=6

# A channel silent for one answer, then the mark moved to another channel
# and clean lines read one at a time, at the built depth
check-skip-marked:
	@$(MAKE) --no-print-directory check-unit-port TEST=skip_marked UNIT_PORT_DEPTH=4

# A channel one line late, its mark cleared, in bursts of answers back to
# back, channels 0 and 4 in turn, at depth 8
check-late-burst-port:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_burst UNIT_PORT_DEPTH=8

# A channel one line late in four bursts of seven back-to-back answers,
# after its mark is cleared, on channel 4 of port 0 and channel 1 of port 2
check-late-burst:
	$(call check_case,check-late-burst,late_burst_tb,$(LATE_BURST_FILES),LATE BURST,+case=burst)

# Channel 3 of port 1 two lines late, after its mark is cleared, in 28
# back-to-back answers
check-late-two:
	$(call check_case,check-late-two,late_burst_tb,$(LATE_BURST_FILES),LATE BURST,+case=two)

# Eight lines whose codewords differ only in a late channel and the marked
# one, read back to back with the late channel one line behind, one pair of
# channels on each port. Every line must return its own data or uncorrectable.
check-late-codeword:
	$(call check_case,check-late-codeword,late_burst_tb,$(LATE_BURST_FILES),LATE BURST,+case=codeword)

# Reads one at a time on port 0 with MARK_0 set to each channel in turn:
# lines with stored symbol errors, then one answer of zeros and one without
# beats on the marked channel. Every read must return, the one without beats
# good or corrected with no repeat.
check-skip-return:
	$(call check_case,check-skip-return,skip_return_tb,$(SKIP_RETURN_FILES),SKIP RETURN)

# A channel silent for one of thirty back-to-back answers, leading the
# others by one to three beats before and after, with another channel
# marked, channels 0 and 2 in turn, at depth 8
check-lead-skip:
	@$(MAKE) --no-print-directory check-unit-port TEST=lead_skip UNIT_PORT_DEPTH=8 UNIT_PORT_ARGS="+lead_first=1 +lead_last=3"

# The same with a lead of the whole window of four beats. The line after the
# skip is still read again at the fast rate, so this test is a listed miss
# and stays out of CI.
check-lead-skip-window:
	@$(MAKE) --no-print-directory check-unit-port TEST=lead_skip UNIT_PORT_DEPTH=8 UNIT_PORT_NAME=lead_skip_window UNIT_PORT_ARGS="+lead_first=4 +lead_last=4"

# A channel one line late from the first of twelve back-to-back answers, never
# seen late before, with no mark and with channel 4 marked, at the built depth
# and at depth 8. With the mark, lines whose codewords differ only in the late
# channel and the marked one come back with the previous line's data, so this
# test is a listed miss and stays out of CI.
check-late-unseen:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_unseen UNIT_PORT_DEPTH=4

check-late-unseen-window:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_unseen UNIT_PORT_DEPTH=8 UNIT_PORT_NAME=late_unseen_window

# Tests of the release 1.3 review findings
check-review: check-unit-top check-core-reset check-core-reset-slow check-core-reset-write-ack check-register-readback

# ----------------------------------------------------------------------------
# Mutants left by the sign-off check
# ----------------------------------------------------------------------------

# Link reset of three cycles just after the mux select has moved to slow
check-switch-reset:
	@$(MAKE) --no-print-directory check-unit-port TEST=switch_reset

# A channel rejoining one beat behind the channels that began the answer
check-rejoin-skew:
	@$(MAKE) --no-print-directory check-unit-port TEST=rejoin_skew

# Every channel rejoining at answer numbers with each bit low and high
check-rejoin-number:
	@$(MAKE) --no-print-directory check-unit-port TEST=rejoin_number

# Skew within the window, channel 2 among the late ones
check-port-skew:
	@$(MAKE) --no-print-directory check-unit-port TEST=skew

# A realigning channel one answer and one beat late, at the built depth
check-late-one:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_one UNIT_PORT_DEPTH=4

# Channels out of step framing the pop of an answer that the only channel in
# step, marked, sends nothing of, at the built depth
check-rejoin-leading:
	@$(MAKE) --no-print-directory check-unit-port TEST=rejoin_leading UNIT_PORT_DEPTH=4

# A channel silent past the response limit under steady reads, back one beat
# past the window, at the built depth
check-lost-return:
	@$(MAKE) --no-print-directory check-unit-port TEST=lost_return UNIT_PORT_DEPTH=4

# A marked channel late by 100 to 160 port cycles in one answer, within the
# response limit, on a link with no other line start, its mark then cleared
# and a read waiting, at the built depth
check-late-quiet:
	@$(MAKE) --no-print-directory check-unit-port TEST=late_quiet UNIT_PORT_DEPTH=4

# ----------------------------------------------------------------------------
# Netlist models
# ----------------------------------------------------------------------------

# The kit's RVT models, with empty views of the tap, filler and decap cells.
# Every path delay and timing limit in them is zero, so their specify blocks
# are left out.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_OPTIONS   = -nospecify
MACRO_MODELS   = $(shell python3 -c 'import json, sys; print(" ".join(m for x in json.load(open(sys.argv[1]))["macros"] for m in x.get("model", [])))' $(CHECK_DESIGN) 2> /dev/null)

# $(call cell_wrappers,folder,netlists)
cell_wrappers = { [ -n "$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)" ] || { echo "no cell models in $(CELL_MODEL_DIR)"; false; }; } \
  && mkdir -p $(1) \
  && python3 scripts/cell_wrappers.py $(CELL_MODEL_DIR) $(1)/cells.v $(2)

# ----------------------------------------------------------------------------
# Rate switch on the routed netlists
# ----------------------------------------------------------------------------

# The top's netlist holds the four partitions as cells, which the
# partition's netlist of the same stage defines. The bench reaches the mux
# cells by their instance names, and the scan ports are tied low. The mux
# assertions are bound to the mux module, which a netlist no longer has.
RATE_STAGE    ?= final
RATE_DIR       = $(CHECK_DIR)/rate-switch-netlist
RATE_NETLISTS  = build/raim_top/$(RATE_STAGE).v build/raim_port/$(RATE_STAGE).v
RATE_FILES     = $(CELL_MODELS) $(MACRO_MODELS) $(RATE_NETLISTS) \
                 $(filter-out tb/cells/kit_cells.sv tb/raim_clock_mux_checks.sv,$(CHECK_BENCH)) \
                 tests/rate_switch/check_pulse_monitor.sv tests/rate_switch/rate_switch_tb.sv
RATE_OPTIONS   = $(CELL_OPTIONS) +define+NETLIST
RATE_PREPARE   = { [ -n "$(MACRO_MODELS)" ] || { echo "no SRAM models from $(CHECK_DESIGN)"; false; }; } \
  && $(call cell_wrappers,$(RATE_DIR),$(RATE_NETLISTS))

check-rate-switch-netlist: CHECK_SECONDS = 600
check-rate-switch-netlist:
	$(call check_sim,check-rate-switch-netlist,rate_switch_tb,$(RATE_FILES),RATE SWITCH,$(RATE_OPTIONS),$(RATE_PREPARE),$(RATE_DIR)/cells.v)

# ----------------------------------------------------------------------------
# Scan shift on a netlist
# ----------------------------------------------------------------------------

# The netlist of one stage at each level: 8_scan_stitch after stitching,
# final after routing. The top's netlist holds the partition as a cell, so
# the partition's netlist of the same stage comes with it.
SHIFT_STAGE ?= 8_scan_stitch
SHIFT_DIR    = $(CHECK_DIR)/scan-shift-$(LEVEL)

SHIFT_NETLISTS_raim_port = build/raim_port/$(SHIFT_STAGE).v
SHIFT_NETLISTS_raim_top  = build/raim_top/$(SHIFT_STAGE).v build/raim_port/$(SHIFT_STAGE).v
SHIFT_NETLISTS          ?= $(SHIFT_NETLISTS_$(LEVEL))

# Stitch reports as REPORT:OFFSET. Partition p drives the top's chains 8p
# to 8p + 7, and the top's own report already counts from 32.
SHIFT_REPORTS_raim_port = build/raim_port/scan_chains.txt:0
SHIFT_REPORTS_raim_top  = $(foreach offset,0 8 16 24,build/raim_port/scan_chains.txt:$(offset)) build/raim_top/scan_chains.txt:0
SHIFT_REPORTS          ?= $(SHIFT_REPORTS_$(LEVEL))

SHIFT_CHAINS_raim_port  = 8
SHIFT_CHAINS_raim_top   = 40
SHIFT_TOP_raim_port     = 0
SHIFT_TOP_raim_top      = 1
SHIFT_MACROS_raim_top   = $(MACRO_MODELS)

SHIFT_FILES   = $(CELL_MODELS) $(SHIFT_MACROS_$(LEVEL)) $(SHIFT_NETLISTS) tests/scan_shift/scan_shift_tb.sv
SHIFT_OPTIONS = $(CELL_OPTIONS) -GTOP_LEVEL=$(SHIFT_TOP_$(LEVEL)) +chains=$(SHIFT_DIR)/chains.txt

# The chain list and the wrappers of the LVT and SLVT cells are written
# before every run.
SHIFT_PREPARE = case "$(LEVEL)" in raim_port|raim_top) ;; *) echo "LEVEL must be raim_port or raim_top"; false;; esac \
  && mkdir -p $(SHIFT_DIR) \
  && python3 scripts/scan_chain_list.py $(SHIFT_CHAINS_$(LEVEL)) $(SHIFT_DIR)/chains.txt $(SHIFT_REPORTS) \
  && $(call cell_wrappers,$(SHIFT_DIR),$(SHIFT_NETLISTS))

check-scan-shift:
	$(call check_sim,check-scan-shift-$(LEVEL),scan_shift_tb,$(SHIFT_FILES),SCAN SHIFT,$(SHIFT_OPTIONS),$(SHIFT_PREPARE),$(SHIFT_DIR)/cells.v)
