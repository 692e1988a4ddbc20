# ============================================================================
# sdf.mk : rate switch on the routed netlists with their delays
# ============================================================================

SDF_CORNERS = ss ff

.PHONY: check-rate-switch-sdf $(addprefix check-rate-switch-sdf-,$(SDF_CORNERS))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed levels may be taken from another folder, such as a copy of a
# layout, and the run's own folder moved with them.
SDF_PORT_DIR ?= build/raim_port
SDF_TOP_DIR  ?= build/raim_top
SDF_DIR      ?= $(CHECK_DIR)/rate-switch-sdf
SDF_SECONDS  ?= 1800

SDF_PARTITIONS = u_port0 u_port1 u_port2 u_port3
SDF_NETLISTS   = $(SDF_TOP_DIR)/final.v $(SDF_PORT_DIR)/final.v

# SRAMs with a model in the design description, whose views the top reads
SDF_SRAMS     := $(shell python3 -c 'import json, sys; print(" ".join(x["name"] for x in json.load(open(sys.argv[1]))["macros"] if x.get("model")))' $(CHECK_DESIGN) 2> /dev/null)
SDF_SRAM_LIBS  = $(foreach name,$(SDF_SRAMS),$(KIT_LIB_DIR)/$(name).lib)

# Cells, partition view and delay of each corner. A file holds the early
# and the late delay of every arc. SS runs on the late ones and FF on the
# early ones, so the two runs span what the timer sees.
sdf_libs_ss  = $(SLOW_LIBS)
sdf_libs_ff  = $(FAST_LIBS)
sdf_view_ss  = slow
sdf_view_ff  = fast
sdf_delay_ss = max
sdf_delay_ff = min

# ----------------------------------------------------------------------------
# Delay files
# ----------------------------------------------------------------------------

# One layout session for the top and one for each partition instance, on
# the check's cores. The top's session writes each instance's pin slews,
# loads and clock arrival, which that instance's session reads.
SDF_LAYOUT = taskset -c $(CHECK_CPUS) laypnr -exit -no_init -threads $(CHECK_THREADS)

# A change of the layout folders redoes the files.
$(SDF_DIR)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(SDF_TOP_DIR)) $(abspath $(SDF_PORT_DIR))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call sdf_session,corner,name,database,parasitics,libraries,partitions,boundary)
sdf_session = SDF_LIBS="$(5)" SDF_DB=$(3) SDF_SPEF=$(4) SDF_FILE=$(SDF_DIR)/$(1)/$(2).sdf SDF_DELAY=$(sdf_delay_$(1)) \
  SDF_PARTITIONS="$(6)" SDF_BOUNDARY=$(7) $(SDF_LAYOUT) -log $(SDF_DIR)/$(1)/$(2).log flow/sdf.tcl > /dev/null \
  || { tail -20 $(SDF_DIR)/$(1)/$(2).log; echo "check-rate-switch-sdf-$(1): FAIL (no delays of $(2), log $(SDF_DIR)/$(1)/$(2).log)"; exit 1; }

define sdf_files
$(SDF_DIR)/$(1)/raim_top.sdf: $(SDF_DIR)/inputs.stamp flow/sdf.tcl $(SDF_TOP_DIR)/final.odb $(SDF_TOP_DIR)/final.spef \
                              $(SDF_PORT_DIR)/raim_port.$(sdf_view_$(1)).lib
	@mkdir -p $$(@D)
	@$$(call sdf_session,$(1),raim_top,$(SDF_TOP_DIR)/final.odb,$(SDF_TOP_DIR)/final.spef,$$(sdf_libs_$(1)) $$(SDF_SRAM_LIBS) $(SDF_PORT_DIR)/raim_port.$(sdf_view_$(1)).lib,$(SDF_PARTITIONS))

$(foreach partition,$(SDF_PARTITIONS),$(SDF_DIR)/$(1)/$(partition).sdf): $(SDF_DIR)/$(1)/%.sdf: \
    $(SDF_DIR)/$(1)/raim_top.sdf $(SDF_PORT_DIR)/final.odb $(SDF_PORT_DIR)/final.spef
	@$$(call sdf_session,$(1),$$*,$(SDF_PORT_DIR)/final.odb,$(SDF_PORT_DIR)/final.spef,$$(sdf_libs_$(1)),,$$(@D)/$$*.boundary)

# Mean arrival at the registers: clk_core at the top's, the memory clocks
# at the partitions', averaged over the four instances
$(SDF_DIR)/$(1)/clocks.f: $(foreach partition,$(SDF_PARTITIONS),$(SDF_DIR)/$(1)/$(partition).sdf)
	@awk 'NR == FNR && $$$$1 == "clk_core" { core = $$$$2 } \
	      NR != FNR && $$$$1 == "clk_mem_fast" { fast += $$$$2; fasts++ } \
	      NR != FNR && $$$$1 == "clk_mem_slow" { slow += $$$$2; slows++ } \
	      END { if (!core || !fasts || !slows) exit 1; \
	            printf "+core_arrival_ps=%d +fast_arrival_ps=%d +slow_arrival_ps=%d\n", core + 0.5, fast / fasts + 0.5, slow / slows + 0.5 }' \
	  $$(@D)/raim_top.arrival $(foreach partition,$(SDF_PARTITIONS),$$(@D)/$(partition).arrival) > $$@ \
	  || { rm -f $$@; echo "check-rate-switch-sdf-$(1): FAIL (no clock arrival in $$(@D))"; exit 1; }
endef
$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_files,$(corner))))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The kit's models with their specify blocks, copied under the LVT and
# SLVT names, and the SRAM models, which the simulator times at their pins
# from the SRAM rows of the top's file. The top's rows that end on a
# partition pin are not applied, since the partition is a module there.
SDF_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(SDF_NETLISTS) $(filter-out tb/cells/kit_cells.sv tb/raim_clock_mux_checks.sv,$(CHECK_BENCH)) \
            tests/rate_switch/check_pulse_monitor.sv tests/rate_switch/rate_switch_tb.sv tests/rate_switch/rate_switch_sdf.sv

sdf_scope = rate_switch_tb.u_harness.dut
sdf_annotations = -sdf $(sdf_delay_$(1)):$(sdf_scope)=$(SDF_DIR)/$(1)/raim_top.sdf \
  $(foreach partition,$(SDF_PARTITIONS),-sdf $(sdf_delay_$(1)):$(sdf_scope).$(partition)=$(SDF_DIR)/$(1)/$(partition).sdf)
sdf_inputs = $(SDF_DIR)/$(1)/raim_top.sdf $(foreach partition,$(SDF_PARTITIONS),$(SDF_DIR)/$(1)/$(partition).sdf) $(SDF_DIR)/$(1)/clocks.f

# A run passes only with exit code 0, every delay file applied in full and
# the bench's own PASS line. Timing checks are reported, not acted on.
# $(call sdf_run,corner)
define sdf_run
	@log=$(SDF_DIR)/$(1)/run.log; rc=0; reason=""; : > $$log; \
	for file in $(SDF_FILES) $(call sdf_inputs,$(1)); do [ -f $$file ] || { echo "missing $$file" >> $$log; rc=2; }; done; \
	for tool in poppy taskset timeout python3; do command -v $$tool > /dev/null || { echo "$$tool not found" >> $$log; rc=2; }; done; \
	[ -n "$(MACRO_MODELS)" ] || { echo "no SRAM models from $(CHECK_DESIGN)" >> $$log; rc=2; }; \
	if [ $$rc -eq 0 ]; then \
	  python3 scripts/cell_wrappers.py --copies $(CELL_MODEL_DIR) $(SDF_DIR)/cells.v $(SDF_NETLISTS) >> $$log 2>&1 || rc=2; \
	fi; \
	if [ $$rc -ne 0 ]; then \
	  reason=$$(head -n 1 $$log); \
	else \
	  printf '%s\n' $(SDF_FILES) $(SDF_DIR)/cells.v > $(SDF_DIR)/$(1)/files.f; \
	  taskset -c $(CHECK_CPUS) timeout $(SDF_SECONDS) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps \
	    -f $(SDF_DIR)/$(1)/files.f --top rate_switch_tb --seed $(CHECK_SEED) +define+NETLIST -f $(SDF_DIR)/$(1)/clocks.f \
	    $(call sdf_annotations,$(1)) -sdf_port_wires -tchk_report $(SDF_DIR)/$(1)/timing_checks.txt \
	    $(CHECK_PLUSARGS) >> $$log 2>&1; rc=$$?; \
	  [ $$rc -ne 0 ] && reason="exit code $$rc"; \
	  [ $$rc -eq 124 ] && reason="time-out after $(SDF_SECONDS) s"; \
	  for file in $(filter %.sdf,$(call sdf_inputs,$(1))); do \
	    grep -q "^\[sdf\] $$file (.*(0 not found, 0 CELLTYPE mismatch).*parse errors 0" $$log \
	      || reason="$${reason:+$$reason, }$$file not applied in full"; \
	  done; \
	fi; \
	grep -h -E '^FIGURE (switches|phases|rate writes|errors)' $$log; \
	verdict=$$(grep -m1 -E '^RATE SWITCH (PASS|FAIL)' $$log); \
	if [ -z "$$reason" ] && [ "$${verdict#RATE SWITCH PASS}" != "$$verdict" ]; then \
	  echo "check-rate-switch-sdf-$(1): PASS ($${verdict#*: })"; \
	else \
	  echo "check-rate-switch-sdf-$(1): FAIL ($${verdict:-no verdict}, $${reason:-no reason}, log $$log)"; \
	  exit 1; \
	fi
endef

$(addprefix check-rate-switch-sdf-,$(SDF_CORNERS)): check-rate-switch-sdf-%: $(SDF_DIR)/%/clocks.f
	$(call sdf_run,$*)

# Both corners, one after the other, each run even when the other fails
check-rate-switch-sdf:
	@failed=0; \
	for corner in $(SDF_CORNERS); do \
	  $(MAKE) --no-print-directory check-rate-switch-sdf-$$corner || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
