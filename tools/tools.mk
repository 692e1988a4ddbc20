# ============================================================================
# tools.mk : command lines of the synthesis, layout and check tools
# ============================================================================

# Every tool run is held to this many threads.
THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= medium

# The script reads its settings from the environment (DESIGN, RTL_FILES ..).
# A failed SDC command or a missing input ends the run with a non-zero code.
SYNTHESIZE = gatesyn --run-record $(LEVEL_DIR)/synth.run.json tools/synth.tcl

# Cells, registers, area and slack of a finished synthesis, from its log
synthesis_summary = grep -h "FLOW-040" $(1)

# Reference of the RTL for the equivalence check, scan outputs left out
# $(call equiv_reference,top,output,sources)
equiv_reference = gatesyn ref --top $(1) --threads $(THREADS) \
                  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
                  $(foreach dir,$(RTL_INCLUDE),-I $(dir)) \
                  $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
                  --remove-port $(SCAN_OUT_PORT) \
                  --findings $(2).findings -o $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Flow scripts hold only OpenROAD commands.
LAYOUT = laypnr -exit -no_init -threads $(THREADS)

# $(call layout,script,log)
layout = $(LAYOUT) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIMULATE = poppy sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job is run from its own folder, which must be a real path, with its
# inputs one folder below.
EQUIV_JOB_TEMPLATE = tools/eqcheck/job.yaml
EQUIV_WALL_SECONDS = 900
EQUIV_RESET_CYCLES = 4

# $(call equivalence,folder)
equivalence = cd $(1) && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Steps of the flow that need a command of the layout tool's own
LAYOUT_HOOKS = tools/hooks
