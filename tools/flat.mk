# ============================================================================
# flat.mk : flat timing and clock insertion of the routed levels
# ============================================================================

.PHONY: check-flat-timing check-clock-insertion report-clock-duty
.PHONY: level-flat-timing level-clock-insertion level-clock-duty

# The block by default, or the partition alone with LEVEL=raim_port. Each
# check runs in a make of the level, which reads that level's settings.
FLAT_LEVEL = $(or $(LEVEL),raim_top)

check-flat-timing check-clock-insertion:
	@$(MAKE) --no-print-directory LEVEL=$(FLAT_LEVEL) level-$(patsubst check-%,%,$@)

# Duty-cycle distortion needs the block with its partitions.
report-clock-duty:
	@$(MAKE) --no-print-directory LEVEL=raim_top level-clock-duty

# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

# The layout tool times the flat block in well under a minute, where sta
# takes several. The scripts also run in sta, but sta gave no rising-edge
# arrival at most registers of the partition in shift, so the insertion
# check fails there.
FLAT_TIMER   = laypnr -exit -no_init -threads $(THREADS)
FLAT_SECONDS = 1200

# The top's last repair runs the same timer on its own stage.
export FLAT_TIMER FLAT_SECONDS FLAT_UNANNOTATED_LIMIT FLAT_LIBS_slow FLAT_LIBS_fast

ifdef LEVEL

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The partition's netlist and parasitics serve each of its instances.
LEVEL_NETLISTS_raim_top  = build/raim_top/final.v build/raim_port/final.v
LEVEL_NETLISTS_raim_port = build/raim_port/final.v
LEVEL_SPEFS_raim_top     = build/raim_top/final.spef $(foreach partition,$(PARTITIONS),$(partition)=build/raim_port/final.spef)
LEVEL_SPEFS_raim_port    = build/raim_port/final.spef

LEVEL_NETLISTS = $(LEVEL_NETLISTS_$(LEVEL))
LEVEL_SPEFS    = $(LEVEL_SPEFS_$(LEVEL))

# The top's constraints bound no path inside a partition, so the flat block
# also reads the partitions' crossings.
FLAT_EXTRA_SDC_raim_top = constraints/raim_top.flat.sdc

FLAT_LIBS_slow = $(SLOW_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS) $(SRAM_LIBS)
FLAT_LIBS_typical = $(TYPICAL_LIBS) $(SRAM_LIBS)

# Setup counts at SS, hold at both corners.
FLAT_JUDGED_slow = setup hold
FLAT_JUDGED_fast = hold

# Drivers of loaded nets that may lack parasitics in a run
FLAT_UNANNOTATED_LIMIT = 10

FLAT_DIR_raim_top  = build/flat
FLAT_DIR_raim_port = build/flat/raim_port
FLAT_DIR           = $(FLAT_DIR_$(LEVEL))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is one session of the timer on one mode and corner. It writes
# its rows, report and log under runs/, and its exit code, which the table
# then reads. A run that leaves no rows fails with the first FAIL line of
# its log, or with its exit code.
# $(call flat_run,script,mode,corner)
define flat_run
$(FLAT_DIR)/runs/$(1)_$(2)_$(3).row:
	@mkdir -p $$(@D)
	@rm -f $$@
	@FLAT_TOP=$$(DESIGN) FLAT_PARTITIONS="$$(PARTITIONS)" FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$$(FLAT_LIBS_$(3))" \
	  FLAT_NETLISTS="$$(LEVEL_NETLISTS)" FLAT_SPEFS="$$(LEVEL_SPEFS)" \
	  FLAT_SDC=constraints/$$(DESIGN).$(2).sdc FLAT_EXTRA_SDC="$$(FLAT_EXTRA_SDC_$$(LEVEL))" \
	  FLAT_JUDGED="$$(FLAT_JUDGED_$(3))" FLAT_UNANNOTATED_LIMIT=$$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_PHYSICAL_ONLY="$$(PHYSICAL_ONLY_CELLS)" FLAT_REPORT=$$(basename $$@) \
	  timeout $$(FLAT_SECONDS) $$(FLAT_TIMER) scripts/$(1).tcl > $$(basename $$@).log 2>&1; \
	  echo $$$$? > $$(basename $$@).rc
endef

# $(call flat_table,script,runs,header,filler,right-aligned columns,table,title)
define flat_table
	@failed=0; : > $(6).rows; \
	for run in $(2); do \
	  mode=$${run%_*}; corner=$${run#*_}; stem=$(FLAT_DIR)/runs/$(1)_$$run; \
	  rc=$$(cat $$stem.rc 2> /dev/null); \
	  [ "$$rc" = 0 ] || failed=1; \
	  if [ -s $$stem.row ]; then cat $$stem.row >> $(6).rows; continue; fi; \
	  reason=$$(grep -m1 '^FAIL: ' $$stem.log 2> /dev/null | cut -c7-); \
	  [ "$$rc" = 124 ] && reason="time-out after $(FLAT_SECONDS) s"; \
	  echo "$(4)|FAIL ($${reason:-exit code $${rc:-none}}, log $$stem.log)" >> $(6).rows; \
	done; \
	{ echo '$(7)'; echo; { echo '$(3)'; cat $(6).rows; } | column -t -s '|' -R $(5); } > $(6) \
	  || { echo "$(1): FAIL (table $(6) not written)"; exit 1; }; \
	rm $(6).rows; \
	cat $(6); \
	if [ $$failed -eq 0 ]; then echo "$(1): PASS ($(6))"; else echo "$(1): FAIL ($(6))"; exit 1; fi
endef

FLAT_MODES       = fast slow shift
FLAT_CORNERS     = slow fast
FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
INSERTION_RUNS   = $(foreach mode,$(FLAT_MODES),$(mode)_slow)
DUTY_RUNS        = $(foreach mode,$(FLAT_MODES),$(foreach corner,slow typical fast,$(mode)_$(corner)))

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,flat_timing,$(mode),$(corner)))))
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run,clock_insertion,$(mode),slow)))
$(foreach run,$(DUTY_RUNS),$(eval $(call flat_run,clock_duty,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

FLAT_TIMING_ROWS = $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_DIR)/runs/flat_timing_$(run).row)
INSERTION_ROWS   = $(foreach run,$(INSERTION_RUNS),$(FLAT_DIR)/runs/clock_insertion_$(run).row)
DUTY_ROWS        = $(foreach run,$(DUTY_RUNS),$(FLAT_DIR)/runs/clock_duty_$(run).row)
.PHONY: $(FLAT_TIMING_ROWS) $(INSERTION_ROWS) $(DUTY_ROWS)

FLAT_TIMING_TITLE = Flat timing of $(DESIGN) on extracted parasitics (ps). Setup at the fast corner is not judged.
INSERTION_TITLE   = Clock insertion of $(DESIGN) from its clock pins at the slow corner (ps)
DUTY_TITLE        = Duty-cycle distortion of $(DESIGN): falling minus rising arrival from the clock pins, high phase and shortest phase (ps, %)

level-flat-timing: $(FLAT_TIMING_ROWS)
	$(call flat_table,flat_timing,$(FLAT_TIMING_RUNS),mode|corner|setup WNS|setup TNS|hold WNS|hold TNS|failing endpoints|result,$$mode|$$corner|-|-|-|-|-,3-7,$(FLAT_DIR)/summary.txt,$(FLAT_TIMING_TITLE))

level-clock-insertion: $(INSERTION_ROWS)
	$(call flat_table,clock_insertion,$(INSERTION_RUNS),mode|clock|part|registers|mean|min|max|skew|target|result,$$mode|-|-|-|-|-|-|-|-,4-8,$(FLAT_DIR)/insertion.txt,$(INSERTION_TITLE))

level-clock-duty: $(DUTY_ROWS)
	$(call flat_table,clock_duty,$(DUTY_RUNS),mode|corner|clock|part|points|count|mean|min|max|high %|shortest phase,$$mode|$$corner|-|-|-|-|-|-|-|-|-,6-11,$(FLAT_DIR)/duty.txt,$(DUTY_TITLE))

endif
