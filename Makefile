# ============================================================================
# Makefile : build, layout stages and checks of Cardwell-RAIM
# ============================================================================

include tools/tools.mk
include tools/checks.mk
include tools/sdf.mk
include tools/flat.mk
include flow/kit.mk

LEVELS  = raim_port raim_top
STAGES  = synth floorplan pins macros power scan_swap place_global scan_stitch place_detail clock_tree clock_repair global_route detail_route clock_trim eco input_hold output_eco finish
SIGNOFF = signoff run

.PHONY: all model bench ci pictures handoff check-views versions clean FORCE $(LEVELS)

all: $(LEVELS) pictures handoff

# A stage that fails leaves no output behind for the next one to take.
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each level runs in a make of its own, which reads that level's settings.
# "make raim_port" goes to the routed partition and its views, "make
# raim_port-pins" stops at a stage, and the top starts from those views.
raim_port:
	$(MAKE) --no-print-directory LEVEL=raim_port level-finish level-views level-gds

raim_top: raim_port
	$(MAKE) --no-print-directory LEVEL=raim_top level-finish level-gds

raim_port-%:
	$(MAKE) --no-print-directory LEVEL=raim_port level-$*

raim_top-%:
	$(MAKE) --no-print-directory LEVEL=raim_top level-$*

pictures: $(LEVELS)
	$(MAKE) --no-print-directory LEVEL=raim_port level-picture
	$(MAKE) --no-print-directory LEVEL=raim_top level-picture

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# GDS, LEF, timing views of each mode and corner, netlists, SPEF and the
# constraints of each mode, gathered for each level in build/handoff and
# checked there.
handoff: $(LEVELS)
	$(MAKE) --no-print-directory LEVEL=raim_port level-handoff
	$(MAKE) --no-print-directory LEVEL=raim_top level-handoff

check-views:
	$(MAKE) --no-print-directory LEVEL=raim_port level-check-views
	$(MAKE) --no-print-directory LEVEL=raim_top level-check-views

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) signoff/raim_top.toml --only $(BENCH_CHECKS)

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# The flow's decisions on a copy of the sources with stand-in outputs: no
# step is redone for a newer date alone, and a changed view, script or RTL
# file redoes the steps from the first one that reads it.
.PHONY: check-make-deps
check-make-deps:
	scripts/check_make_deps.sh

# CI: the bench with mutants and coverage, the partition through global
# placement and scan stitching, its equivalence with the RTL, both levels'
# early sign-off, the floorplan and scan check, the rate-switch, reset and
# read-latency simulations, the review, repair and mutant tests and the flow's
# make decisions.
# Every part runs even when an earlier one fails, and any failure fails CI.
CI_PARTS = ci-bench ci-flow ci-equivalence ci-early ci-floorplan ci-checks
.PHONY: $(CI_PARTS)

ci:
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench: bench

ci-flow:
	$(MAKE) --no-print-directory LEVEL=raim_port level-scan_stitch

ci-equivalence: ci-flow
	$(MAKE) --no-print-directory LEVEL=raim_port level-equivalence

ci-early: ci-flow
	$(MAKE) --no-print-directory LEVEL=raim_port level-early EARLY_INPUT=8_scan_stitch.def
	$(MAKE) --no-print-directory LEVEL=raim_top level-synth level-early EARLY_INPUT=synth.v

ci-checks: check-reset-xstate check-rate-switch check-read-latency check-read-latency-slow check-review check-repairs check-mutants check-make-deps
	python3 scripts/gen_code_masks.py --check

# Tests of the repairs made after release 1.3.2, each of which fails on the
# RTL before its repair. check-read-latency-late passed before, and keeps
# the late beat in view beside the lost one.
REPAIR_CHECKS = \
  check-order-head-reset \
  check-poison \
  check-port-poison \
  check-rate-link-reset-request \
  check-rate-link-reset-mux \
  check-rate-both-resets \
  check-write-ack-burst \
  check-core-reset-short \
  check-link-reset-short \
  check-late-rejoin \
  check-mark-move \
  check-skip-steady \
  check-skip-twice \
  check-skip-marked \
  check-late-burst \
  check-late-two \
  check-late-burst-port \
  check-late-codeword \
  check-skip-return \
  check-lead-skip \
  check-read-latency-lost \
  check-read-latency-late
.PHONY: check-repairs

check-repairs: $(REPAIR_CHECKS)
	@test -n "$(REPAIR_CHECKS)" || { echo "check-repairs: FAIL (no tests listed)"; exit 1; }

# Tests that catch the mutants left by the sign-off check. Each fails on its
# mutant, applied by hand to a copy of the RTL, and passes on the RTL.
MUTANT_CHECKS = \
  check-switch-reset \
  check-rejoin-skew \
  check-rejoin-number \
  check-port-skew \
  check-write-ack-burst \
  check-late-one \
  check-rejoin-leading \
  check-lost-return \
  check-late-quiet
.PHONY: check-mutants

check-mutants: $(MUTANT_CHECKS)
	@test -n "$(MUTANT_CHECKS)" || { echo "check-mutants: FAIL (no tests listed)"; exit 1; }

# Tests that fail on the design as it stands, kept as listed misses outside
# CI (README, open items). The target fails while any of them fails, and
# runs them all.
MISSED_CHECKS = check-lead-skip-window check-late-unseen check-late-unseen-window
.PHONY: check-misses

check-misses:
	@failed=0; \
	for check in $(MISSED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > /dev/null 2>&1 && echo "$$check: passes" || { echo "$$check: fails (listed miss)"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

ci-floorplan: ci-flow
	$(MAKE) --no-print-directory LEVEL=raim_port level-floorplan-check CHECK_STAGE=8_scan_stitch

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from the committed sources to GDS and views, the sign-off
# command on each, and the project's own checks on the routed design. Every
# part runs even when an earlier one fails. The target passes only when
# every part passes and the command says SIGNOFF PASS at both levels.
SIGNOFF_PARTS = signoff-raim_port signoff-raim_top check-top-slack check-link-timing check-flat-timing check-clock-insertion report-clock-duty \
                signoff-scan-shift signoff-floorplan check-rate-switch check-rate-switch-netlist \
                check-rate-switch-sdf check-reset-xstate check-read-latency check-read-latency-slow \
                signoff-power-modes handoff
.PHONY: signoff $(SIGNOFF_PARTS)

signoff: raim_top
	@passed=0; failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$part failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGNOFF_FLAGS=--record renews the recorded figures after a change that
# moves them.
signoff-raim_port signoff-raim_top: signoff-%:
	$(SIGNOFF) signoff/$*.toml --out build/signoff/$* $(SIGNOFF_FLAGS) > build/signoff_$*.log 2>&1; \
	  tail -1 build/signoff_$*.log; grep -q '^SIGNOFF PASS' build/signoff_$*.log

# The top's slack outside the link pins, from the sign-off run's own paths:
# any failing endpoint that is not a link pin fails it, in every mode and
# corner, so that the pending rows of the link pins waive nothing else.
check-top-slack:
	python3 scripts/check_top_slack.py build/signoff/raim_top

# The link pins, timed flat in the sign-off timer
check-link-timing:
	@$(MAKE) --no-print-directory LEVEL=raim_top level-link-timing

# Power in the slow and shift modes, from the workload with every port slow
# and from random data shifted through the chains. Each partition run comes
# first, and the top's configuration must count each partition at its figure.
POWER_MODES = slow shift

signoff-power-modes:
	@for mode in $(POWER_MODES); do \
	  for level in raim_port raim_top; do \
	    name=$$level.$${mode}_power; \
	    $(SIGNOFF) signoff/$$name.toml --only power --out build/signoff/$$name > build/signoff_$$name.log 2>&1; \
	    grep -q '^PASS  power' build/signoff_$$name.log || { tail -5 build/signoff_$$name.log; exit 1; }; \
	    echo "$$name: $$(grep '^figures:' build/signoff_$$name.log)"; \
	  done; \
	  python3 scripts/check_power_share.py --report build/signoff/raim_port.$${mode}_power/report.json \
	    --config signoff/raim_top.$${mode}_power.toml || exit 1; \
	done

signoff-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift LEVEL=raim_port SHIFT_STAGE=final
	$(MAKE) --no-print-directory check-scan-shift LEVEL=raim_top SHIFT_STAGE=final

signoff-floorplan:
	$(MAKE) --no-print-directory LEVEL=raim_port level-floorplan-check CHECK_STAGE=final
	$(MAKE) --no-print-directory LEVEL=raim_top level-floorplan-check CHECK_STAGE=final

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(addprefix build/,$(LEVELS) handoff)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

ifdef LEVEL

include flow/$(LEVEL)/config.mk

L         = build/$(LEVEL)
FLOW_DIR  = flow
LEVEL_DIR = $(L)
PNR_LIBS  = $(SLOW_LIBS) $(MACRO_LIBS)
PNR_FAST_LIBS = $(FAST_LIBS) $(MACRO_FAST_LIBS)
MODES         = fast slow shift
MODE_SDC_STEM = constraints/$(DESIGN)
SYNTH_MACRO_LIBS ?= $(MACRO_LIBS)
SYNTH_LIBS = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)
SDC_READ_DIR = /opt/signoff

export LEVEL DESIGN LEVEL_DIR FLOW_DIR THREADS PLATFORM_DIR
export RTL_FILES RTL_INCLUDE BLACKBOXES SDC_FILE SDC_READ_DIR SYNTH_LIBS SYNTH_EFFORT
export TECH_LEF CELL_LEFS MACRO_LEFS PNR_LIBS DONT_USE_CELLS RC_TCL TRACKS_TCL
export PORT_BUFFER PLACE_SITE ROW_PAIR TRACK_STEP_X MACRO_GRID MACRO_HALO TAP_CELL TAP_DISTANCE SUPPLY_NETS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN FROZEN_DIE PIN_NORTH_KEEPOUT
export PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_MIN_DISTANCE
export MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export SCAN_CHAINS SCAN_EXCLUDE SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_BAND SCAN_TREE_PORTS SCAN_TREE_BUFFER SCAN_TREE_TRUNK_BUFFER SCAN_TREE_INVERTER SCAN_TREE_FANOUT SCAN_TREE_SPAN MAX_TRANSITION PLACE_KEEP_RESIZE PLACE_REPAIR_SETUP NOISE_REPAIR
export PARTITION_SHARES PNR_FAST_LIBS MODES MODE_SDC_STEM CLOCK_BUFFERS CLOCK_ROOT CLOCK_MAX_SLEW CLOCK_MAX_SKEW CLOCK_PAD_CELL CLOCK_PAD_INVERTER CLOCK_PAIR_CHAINS CLOCK_MUX_CELLS
export SLEW_MARGIN CAP_MARGIN PORT_HOLD_MARGIN PORT_HOLD_SETUP_ROOM HOLD_PAD_CELL HOLD_MARGIN SETUP_MARGIN FILL_CELLS RCX_RULES PHYSICAL_ONLY_CELLS
export FLAT_HOLD_NETLISTS FLAT_HOLD_SPEF FLAT_HOLD_SDC FLAT_HOLD_SCRIPT
export VIEW_SDC_FILE LAYOUT_HOOKS CLOCK_PORTS PARTITIONS CHANNEL PIN_STRIP SRAM_NAMES SRAM_PORT_PATTERN SCAN_FIRST_CHAIN

# A step is redone only when the content of its inputs changes, never for a
# newer date alone. Each step keeps a stamp of its inputs' checksums and of
# the settings given on the command line, but for those that only choose
# what to run. The stamp is rewritten only when that text changes, and the
# step's output depends on the stamp alone. The settings are stripped,
# because the loop leaves a space for every variable that make knows, those
# of the environment included.
RUN_CHOICES   = LEVEL CHECK_STAGE REGION_STAGE EARLY_INPUT BENCH_CHECKS SIGNOFF_FLAGS CENSUS_BUILD CENSUS_DIR
SETTINGS_TEXT = $(strip $(foreach name,$(filter-out $(RUN_CHOICES),$(sort $(.VARIABLES))),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
SETTINGS_INPUTS = tools/tools.mk flow/kit.mk flow/$(LEVEL)/config.mk
# A level's constraints: its mode files and the files that they source
SDC_SOURCES_raim_port = raim_port.*.sdc port_*.sdc clocks.sdc drivers.sdc
SDC_SOURCES_raim_top  = raim_top.*.sdc top_*.sdc clocks.sdc drivers.sdc
SDC_INPUTS      = $(filter-out %.views.sdc,$(SDC_FILE) $(wildcard $(addprefix $(dir $(SDC_FILE)),$(SDC_SOURCES_$(LEVEL)))))
COMMON_INPUTS   = $(SETTINGS_INPUTS) $(SDC_INPUTS) $(wildcard tools/hooks/*.tcl) flow/setup.tcl flow/checks.tcl

# Macro views that every layout session reads, the fast ones that a stage
# reads to time every mode at both corners, and with those the partition's
# clock shares, which the top's clock and repair scripts read
SESSION_VIEWS = $(MACRO_LEFS) $(MACRO_LIBS)
SCENE_VIEWS   = $(MACRO_FAST_LIBS)
CLOCK_VIEWS   = $(MACRO_FAST_LIBS) $(PARTITION_SHARES)

# The stamp's lines also run under make -n and make -q, so that these list
# the steps whose inputs have changed. The steps after one of them are
# decided once it has written its output. A missing input leaves no line.
# $(call stamp,name,inputs,other_inputs)
define stamp
$(L)/$(1).stamp: FORCE $(2)
	+@mkdir -p $(L)/logs
	+@{ sha256sum $(or $(3),$(COMMON_INPUTS)) $(2) 2> /dev/null; echo '$(SETTINGS_TEXT)'; } > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,number_name,previous,script,level_scripts,views)
define stage
$(call stamp,$(1),$(2) $(3) $(wildcard $(4)) $(SESSION_VIEWS) $(5))
$(L)/$(1).odb: $(L)/$(1).stamp
	$$(call layout,$(3),$(L)/logs/$(1).log) > /dev/null || { tail -30 $(L)/logs/$(1).log; exit 1; }
endef

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl,$(SETTINGS_INPUTS) $(SDC_INPUTS)))
$(L)/synth.v: $(L)/synth.stamp
	$(SYNTHESIZE) > $(L)/logs/synth.log 2>&1 || { tail -20 $(L)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(L)/logs/synth.log)

$(eval $(call stage,2_floorplan,$(L)/synth.v,flow/floorplan.tcl,$(addprefix flow/$(LEVEL)/,outline.tcl plan.tcl partitions.tcl)))
$(eval $(call stage,3_pins,$(L)/2_floorplan.odb,flow/pins.tcl,$(addprefix flow/$(LEVEL)/,pins.tcl plan.tcl)))
$(eval $(call stage,4_macros,$(L)/3_pins.odb,flow/macros.tcl,$(addprefix flow/$(LEVEL)/,macros.tcl plan.tcl)))
$(eval $(call stage,5_power,$(L)/4_macros.odb,flow/power.tcl,$(addprefix flow/$(LEVEL)/,grid.tcl plan.tcl)))
$(eval $(call stage,6_scan_swap,$(L)/5_power.odb,flow/scan_swap.tcl))
$(eval $(call stage,7_place_global,$(L)/6_scan_swap.odb,flow/global_place.tcl,$(addprefix flow/$(LEVEL)/,units.tcl regions.tcl plan.tcl)))
$(eval $(call stage,8_scan_stitch,$(L)/7_place_global.odb,flow/scan_stitch.tcl,flow/scan_tree.tcl))
$(eval $(call stage,9_place_detail,$(L)/8_scan_stitch.odb,flow/detail_place.tcl,flow/timing_report.tcl flow/area_report.tcl))
$(eval $(call stage,10_clock_tree,$(L)/9_place_detail.odb,flow/clock_tree.tcl,flow/$(LEVEL)/clock_plan.tcl flow/$(LEVEL)/clock_pads.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,11_clock_repair,$(L)/10_clock_tree.odb,flow/clock_repair.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/repair_scope.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,12_global_route,$(L)/11_clock_repair.odb,flow/global_route.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/repair_scope.tcl flow/$(LEVEL)/region_return.tcl flow/$(LEVEL)/route_repair.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,13_detail_route,$(L)/12_global_route.odb,flow/detail_route.tcl))
$(eval $(call stage,14_clock_trim,$(L)/13_detail_route.odb,flow/clock_trim.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/clock_trim.tcl flow/$(LEVEL)/clock_shares.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,15_eco,$(L)/14_clock_trim.odb,flow/eco.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/repair_scope.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,16_input_hold,$(L)/15_eco.odb,flow/input_hold.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/repair_scope.tcl flow/$(LEVEL)/port_hold.tcl,$(CLOCK_VIEWS) $(FLAT_HOLD_INPUTS)))
$(eval $(call stage,17_output_eco,$(L)/16_input_hold.odb,flow/output_eco.tcl,flow/timing_scenes.tcl flow/$(LEVEL)/output_eco.tcl flow/$(LEVEL)/input_setup.tcl,$(CLOCK_VIEWS)))
$(eval $(call stage,final,$(L)/17_output_eco.odb,flow/finish.tcl,flow/timing_scenes.tcl flow/area_report.tcl flow/scan_tree.tcl flow/$(LEVEL)/clock_shares.tcl,$(SCENE_VIEWS)))

.PHONY: $(addprefix level-,$(STAGES)) level-abstract level-views level-picture level-placed-picture level-unit-picture level-equivalence \
        level-early level-floorplan-check

level-synth:        $(L)/synth.v
level-floorplan:    $(L)/2_floorplan.odb
level-pins:         $(L)/3_pins.odb
level-macros:       $(L)/4_macros.odb
level-power:        $(L)/5_power.odb
level-scan_swap:    $(L)/6_scan_swap.odb
level-place_global: $(L)/7_place_global.odb
level-scan_stitch:  $(L)/8_scan_stitch.odb
level-place_detail: $(L)/9_place_detail.odb
level-clock_tree:   $(L)/10_clock_tree.odb
level-clock_repair: $(L)/11_clock_repair.odb
level-global_route: $(L)/12_global_route.odb
level-detail_route: $(L)/13_detail_route.odb
level-clock_trim:   $(L)/14_clock_trim.odb
level-eco:          $(L)/15_eco.odb
level-input_hold:   $(L)/16_input_hold.odb
level-output_eco:   $(L)/17_output_eco.odb
level-finish:       $(L)/final.odb
level-abstract:     $(L)/$(DESIGN).lef

# ----------------------------------------------------------------------------
# Views and pictures
# ----------------------------------------------------------------------------

$(eval $(call stamp,abstract,$(L)/final.odb flow/abstract.tcl $(SESSION_VIEWS)))
$(L)/$(DESIGN).lef: $(L)/abstract.stamp
	$(call layout,flow/abstract.tcl,$(L)/logs/abstract.log) > /dev/null || { tail -30 $(L)/logs/abstract.log; exit 1; }

# Cells and macro views of each corner. Every timing view and every mode's
# constraints are written in a session of their own, which loads one corner
# alone.
VIEW_CORNERS   = ss tt ff
view_cells_ss  = $(SLOW_LIBS)
view_cells_tt  = $(TYPICAL_LIBS)
view_cells_ff  = $(FAST_LIBS)
view_macros_ss = $(MACRO_LIBS)
view_macros_tt = $(MACRO_TYPICAL_LIBS)
view_macros_ff = $(MACRO_FAST_LIBS)

# $(call view,session,mode,corner,file)
define view
$(call stamp,$(1),$(L)/final.odb flow/views.tcl $(VIEW_SDC_FILE) $(MACRO_LEFS) $(view_macros_$(3)),$(COMMON_INPUTS) $(L)/final.spef)
$(4): $(L)/$(1).stamp
	@mkdir -p $$(@D)
	PNR_LIBS="$$(view_cells_$(3)) $$(view_macros_$(3))" VIEW_MODE=$(2) VIEW_FILE=$$@ \
	  $$(call layout,flow/views.tcl,$(L)/logs/$(1).log) > /dev/null || { tail -30 $(L)/logs/$(1).log; exit 1; }
endef

# A partition also gets one view of each corner that keeps the arcs of every
# mode, which the top's layout reads.
ifdef VIEW_ALL_MODES
ALL_MODE_VIEWS = $(L)/$(DESIGN).slow.lib $(L)/$(DESIGN).typical.lib $(L)/$(DESIGN).fast.lib
$(eval $(call view,view_slow,all,ss,$(L)/$(DESIGN).slow.lib))
$(eval $(call view,view_typical,all,tt,$(L)/$(DESIGN).typical.lib))
$(eval $(call view,view_fast,all,ff,$(L)/$(DESIGN).fast.lib))
endif

# A view of each mode at each corner, and the constraints of each mode
MODE_VIEWS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(L)/views/$(DESIGN).$(mode).$(corner).lib))
MODE_SDCS  = $(foreach mode,$(MODES),$(L)/views/$(DESIGN).$(mode).sdc)

$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view,view_$(mode)_$(corner),$(mode),$(corner),$(L)/views/$(DESIGN).$(mode).$(corner).lib))))
$(foreach mode,$(MODES),$(eval $(call view,sdc_$(mode),$(mode),ss,$(L)/views/$(DESIGN).$(mode).sdc)))

level-views: $(L)/$(DESIGN).lef $(ALL_MODE_VIEWS) $(MODE_VIEWS) $(MODE_SDCS)

level-picture: $(L)/final.png

# The placed picture is drawn by OpenROAD's viewer from the DEF, the routed
# one by KLayout from the GDS, with the signal layers M3 to the level's top.
level-placed-picture: $(L)/placed.png

$(eval $(call stamp,placed_picture,$(L)/9_place_detail.odb flow/picture.tcl $(MACRO_LEFS),$(SETTINGS_INPUTS) $(L)/9_place_detail.def))
$(L)/placed.png: $(L)/placed_picture.stamp
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -log $(L)/logs/picture.log flow/picture.tcl > /dev/null \
	  || { tail -20 $(L)/logs/picture.log; exit 1; }

PICTURE_LAYERS_raim_port = 30,40,50,60
PICTURE_LAYERS_raim_top  = 30,40,50,60,70

# The top's placed cells by unit: each port's own logic, the distribution
# and the register block.
level-unit-picture: $(L)/units.png

$(eval $(call stamp,unit_picture,$(L)/9_place_detail.odb scripts/unit_picture.py $(MACRO_LEFS),$(SETTINGS_INPUTS) $(L)/9_place_detail.def $(L)/units.txt $(L)/regions.txt))
$(L)/units.png: $(L)/unit_picture.stamp
	$(PYTHON_EXE) scripts/unit_picture.py --def $(L)/9_place_detail.def --units $(L)/units.txt \
	  $(if $(wildcard flow/$(LEVEL)/regions.tcl),--regions $(L)/regions.txt) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

# Every cell that the unit script gave to a port's slice inside that slice's
# region, on the placed or any later layout. The distribution and the
# register block are held at placement too, and their cells outside are
# listed.
REGION_UNITS_raim_top  = port0 port1 port2 port3
REGION_LISTED_raim_top = distribution registers
REGION_STAGE ?= final

.PHONY: level-check-regions
level-check-regions: $(L)/$(REGION_STAGE).odb
	python3 scripts/check_regions.py --def $(L)/$(REGION_STAGE).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --regions $(L)/regions.txt --units $(L)/units.txt --held $(REGION_UNITS_$(LEVEL)) --listed $(REGION_LISTED_$(LEVEL)) \
	  --report $(L)/regions.$(REGION_STAGE).txt

# The top's census: cells by unit placed and routed, repeaters and hold
# cells by cause, power by group in each mode and clock gating by unit. It
# reads the layouts and sign-off runs of CENSUS_BUILD, another release's
# build folder too, and writes CENSUS_DIR/census.txt. Nothing is rebuilt.
CENSUS_BUILD ?= build
CENSUS_DIR   ?= $(L)
CENSUS_WORK   = $(CENSUS_DIR)/census
CENSUS_STAGES = 9_place_detail final

.PHONY: census
census: THREADS = 4
census:
	@[ "$(LEVEL)" = raim_top ] || { echo "census: the top's census only (LEVEL=raim_top)"; exit 1; }
	@mkdir -p $(CENSUS_WORK)
	@for stage in $(CENSUS_STAGES); do \
	  CENSUS_DB=$(CENSUS_BUILD)/$(LEVEL)/$$stage.odb CENSUS_OUT=$(CENSUS_WORK)/$$stage \
	    $(call layout,scripts/top_census.tcl,$(CENSUS_WORK)/$$stage.log) > /dev/null \
	    || { tail -20 $(CENSUS_WORK)/$$stage.log; exit 1; }; \
	done
	python3 scripts/top_census.py --build $(CENSUS_BUILD) --design $(DESIGN) --census $(CENSUS_WORK) \
	  --placed $(firstword $(CENSUS_STAGES)) --routed $(lastword $(CENSUS_STAGES)) \
	  --modes $(firstword $(MODES)) $(POWER_MODES) --physical $(foreach pattern,$(PHYSICAL_ONLY_CELLS),'$(pattern)') \
	  --out $(CENSUS_DIR)/census.txt

$(eval $(call stamp,routed_picture,$(L)/final.gds scripts/layout_picture.py,$(SETTINGS_INPUTS)))
$(L)/final.png: $(L)/routed_picture.stamp
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(L)/final.gds --layers $(KLAYOUT_LAYERS) \
	  --show $(PICTURE_LAYERS_$(LEVEL)) --width 1600 --out $@

include flow/gds.mk

# The partition's views and layout come from its own level, which make
# raim_top builds first. A missing one stops the top's run, while make -n
# goes on to list the top's steps.
$(TOP_INPUTS) $(BLOCK_GDS):
	@[ -f $@ ] || { echo "$@ is missing, make raim_port writes it"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The level's views under the design's name, in a folder of their own. The
# extraction rules hold one RC corner, so one SPEF serves every corner.
HANDOFF_DIR   = build/handoff/$(LEVEL)
HANDOFF_VIEWS = $(patsubst $(L)/views/%,$(HANDOFF_DIR)/%,$(MODE_VIEWS) $(MODE_SDCS))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds lef v pg.v spef) $(HANDOFF_VIEWS)

$(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v pg.v spef): $(HANDOFF_DIR)/$(DESIGN).%: $(L)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(L)/$(DESIGN).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(L)/views/%
	@mkdir -p $(@D)
	cp $< $@

# The abstract against the layout, and each timing view against its mode
# In the functional modes the chain-end gates cut the scan pins off inside
# the block, so their views carry no arcs for the pins' port delays.
VIEW_CUT_PORTS = $(foreach mode,fast slow,'$(mode):scan_in*' '$(mode):scan_out*')
CHECK_VIEWS = python3 scripts/check_views.py --design $(DESIGN) --def $(L)/final.def \
              --folder $(HANDOFF_DIR) --modes $(MODES) --corners $(VIEW_CORNERS) --cut $(VIEW_CUT_PORTS)

.PHONY: level-handoff level-check-views

level-handoff: $(HANDOFF_FILES)
	$(CHECK_VIEWS)

level-check-views:
	$(CHECK_VIEWS)

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

# The job's folder is reached by its real path, the build folder may be a link.
EQUIV_DIR = $(shell realpath -m build)/$(LEVEL)/equivalence

level-equivalence: $(L)/equivalence/passed

$(eval $(call stamp,netlist,$(L)/8_scan_stitch.odb flow/netlist.tcl $(SESSION_VIEWS)))
$(L)/8_scan_stitch.v: $(L)/netlist.stamp
	$(call layout,flow/netlist.tcl,$(L)/logs/netlist.log) > /dev/null || { tail -30 $(L)/logs/netlist.log; exit 1; }

$(eval $(call stamp,equivalence,$(L)/8_scan_stitch.v $(L)/synth.v $(EQUIV_JOB_TEMPLATE) $(RTL_FILES),$(SETTINGS_INPUTS) $(L)/8_scan_stitch_functional.v))
$(L)/equivalence/passed: $(L)/equivalence.stamp
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(call equiv_reference,$(DESIGN),$(EQUIV_DIR)/inputs/reference.v,$(RTL_FILES)) > $(L)/logs/reference.log 2>&1
	cp $(L)/8_scan_stitch_functional.v $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(L)/synth_stages $(EQUIV_DIR)/inputs/stages
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SLOW_LIBS))|' \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(CLOCK_PORTS))|' \
	    -e 's|@RESETS@|$(subst |, ,$(subst $(space),$(comma) ,$(foreach reset,$(RESET_PORTS),$(reset):|0)))|' \
	    -e 's|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	$(call equivalence,$(EQUIV_DIR)) > $(CURDIR)/$(L)/logs/equivalence.log 2>&1 || { tail -30 $(CURDIR)/$(L)/logs/equivalence.log; exit 1; }
	tail -5 $(L)/logs/equivalence.log
	touch $@

# ----------------------------------------------------------------------------
# Early sign-off and the floorplan check
# ----------------------------------------------------------------------------

EARLY_INPUT ?= 9_place_detail.def
CHECK_STAGE ?= 9_place_detail

level-early:
	$(SIGNOFF) signoff/$(LEVEL).toml --early $(L)/$(EARLY_INPUT)

level-floorplan-check: $(L)/$(CHECK_STAGE).odb
	CHECK_DEF=$(L)/$(CHECK_STAGE).def CHECK_OUTLINE=$(L)/outline.txt openroad -exit -no_init -no_splash \
	  -log $(L)/logs/floorplan_check.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E "^(Error|FAIL)" $(L)/logs/floorplan_check.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(L)/logs/floorplan_check.log

# ----------------------------------------------------------------------------
# Link pins in the sign-off timer
# ----------------------------------------------------------------------------

# The sign-off command times the top's link pins against the ideal edge of
# the memory clocks, because the partitions' views hide the link registers.
# Here the block is timed flat in the command's own timer, on the netlists
# and parasitics of its runs of both levels, so that every link pin counts
# from the mean clock arrival at the link registers, in every mode at the
# slow and fast corners, setup and hold alike.
LINK_TIMER    = sta -exit -no_init -no_splash -threads 4
LINK_SECONDS  = 1800
LINK_SIGNOFF  = build/signoff
LINK_DIR      = build/link_timing
LINK_NETLISTS = $(LINK_SIGNOFF)/raim_top/layout/final.v $(LINK_SIGNOFF)/raim_port/layout/final.v
LINK_SPEF_slow = SS
LINK_SPEF_fast = FF
link_spefs    = $(LINK_SIGNOFF)/raim_top/parasitics/$(LINK_SPEF_$(1)).spef \
                $(foreach partition,$(PARTITIONS),$(partition)=$(LINK_SIGNOFF)/raim_port/parasitics/$(LINK_SPEF_$(1)).spef)
LINK_RUNS     = $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

# Sides of the link whose paths each mode times
LINK_SIDES_fast  = input output
LINK_SIDES_slow  = input output
LINK_SIDES_shift = output

# $(call link_run,mode,corner)
define link_run
$(LINK_DIR)/runs/link_timing_$(1)_$(2).row:
	@mkdir -p $$(@D)
	@rm -f $$@
	@FLAT_TOP=$$(DESIGN) FLAT_PARTITIONS="$$(PARTITIONS)" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2))" \
	  FLAT_NETLISTS="$$(LINK_NETLISTS)" FLAT_SPEFS="$$(call link_spefs,$(2))" \
	  FLAT_SDC=constraints/$$(DESIGN).$(1).sdc FLAT_EXTRA_SDC="$$(FLAT_EXTRA_SDC_$$(LEVEL))" \
	  FLAT_UNANNOTATED_LIMIT=$$(FLAT_UNANNOTATED_LIMIT) FLAT_PHYSICAL_ONLY="$$(PHYSICAL_ONLY_CELLS)" \
	  LINK_TIMED_SIDES="$$(LINK_SIDES_$(1))" FLAT_REPORT=$$(basename $$@) \
	  timeout $$(LINK_SECONDS) $$(LINK_TIMER) scripts/link_timing.tcl > $$(basename $$@).log 2>&1; \
	  echo $$$$? > $$(basename $$@).rc
endef

$(foreach run,$(LINK_RUNS),$(eval $(call link_run,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

LINK_ROWS  = $(foreach run,$(LINK_RUNS),$(LINK_DIR)/runs/link_timing_$(run).row)
LINK_TITLE = Link pins of $(DESIGN), flat in the sign-off timer on the parasitics of the sign-off runs: worst slack and failing endpoints (ps)
.PHONY: level-link-timing $(LINK_ROWS)

level-link-timing: FLAT_DIR = $(LINK_DIR)
level-link-timing: $(LINK_ROWS)
	$(call flat_table,link_timing,$(LINK_RUNS),mode|corner|input setup|failing|input hold|failing|output setup|failing|output hold|failing|result,$$mode|$$corner|-|-|-|-|-|-|-|-,3-10,$(LINK_DIR)/summary.txt,$(LINK_TITLE))

endif

empty :=
space := $(empty) $(empty)
comma := ,
