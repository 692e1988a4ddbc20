# ============================================================================
# gds.mk : GDS of a routed level from its cell layouts
# ============================================================================

PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Kit layouts
# ----------------------------------------------------------------------------

KLAYOUT_TECH   = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp
CELL_GDS     = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAM models come with an abstract only, so their cells stay empty.
GDS_ALLOW_EMPTY = fakeram_256x128|fakeregfile_128x64

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# A level that places a hardened partition takes the partition's own GDS,
# which sits beside its abstract.
BLOCK_GDS = $(if $(PARTITION_LEF),$(dir $(PARTITION_LEF))final.gds)
GDS_FILES = $(CELL_GDS) $(BLOCK_GDS)
GDS_LEFS  = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: level-gds
level-gds: $(L)/final.gds

# The merge reads the DEF, which is written with the routed database and has
# no rule of its own. The database puts the merge after the last stage.
$(eval $(call stamp,gds,$(L)/final.odb scripts/def_to_gds.py flow/gds.mk $(GDS_FILES) $(GDS_LEFS),$(SETTINGS_INPUTS) $(L)/final.def))
$(L)/final.gds: $(L)/gds.stamp
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(L)/final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	  --tech $(KLAYOUT_TECH) --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(L)/logs/gds.log 2>&1 || { tail -20 $(L)/logs/gds.log; exit 1; }
	@grep '^def_to_gds:' $(L)/logs/gds.log
