# ============================================================================
# kit.mk : ASAP7 views and settings shared by both levels
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR   = $(PLATFORM_DIR)/lef
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Three threshold flavours, each flop kind in all three. Synthesis and
# placement time the slow corner (SS, 0.63 V, 100 C).
VT_FLAVOURS = R L SL
VT_NAMES    = RVT LVT SLVT

TECH_LEF  = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

slow_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS = $(foreach vt,$(VT_NAMES),$(call slow_libs,$(vt)))

# Hold is also met at FF (0.77 V, 0 C), and the typical corner serves the
# partition's third timing view.
corner_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
FAST_LIBS    = $(foreach vt,$(VT_NAMES),$(call corner_libs,$(vt),FF))
TYPICAL_LIBS = $(foreach vt,$(VT_NAMES),$(call corner_libs,$(vt),TT))

# Flops with a Q output have no scan twin, and scan flops come only from
# the scan swap after the floorplan.
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* SDF*

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PLACE_SITE   = asap7sc7p5t
TRACKS_TCL   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
TAP_CELL     = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
SUPPLY_NETS  = VDD VSS

# Two rows, and the step on which the site and the tracks of M1 to M6 meet
ROW_PAIR      = 0.54
TRACK_STEP_X  = 0.432
MACRO_GRID    = 0.432

PIN_LAYER_VERTICAL   = M5 M3
PIN_LAYER_HORIZONTAL = M4
PIN_MIN_DISTANCE     = 0.096
MIN_ROUTING_LAYER    = M2
MIN_CLOCK_LAYER      = M4

SCAN_ENABLE_PORT = scan_en
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
SCAN_BAND        = 8.64
SCAN_FIRST_CHAIN = 0

# Ports are buffered with the driver that the port budgets assume.
PORT_BUFFER = BUFx4_ASAP7_75t_R

# Timing-driven global placement may keep the buffers that its own repair
# passes add; 1 keeps them all, 0 none.
PLACE_KEEP_RESIZE  = 1
PLACE_REPAIR_SETUP = 0

# Repair of wires that switching neighbours may disturb, which no sign-off
# limit asks for: 1 on, 0 off
NOISE_REPAIR = 1

# Scan enable and scan mode trees, built by location after stitching. A
# first-level buffer drives 16 pins, about 12 fF with their wire, and no
# wire of the tree runs more than 80 um without a repeater. Upper levels
# drove up to 57 fF at the top, 255 ps of slew with a BUFx4 (top-16).
SCAN_TREE_PORTS        = scan_en scan_mode
SCAN_TREE_BUFFER       = BUFx4_ASAP7_75t_R
SCAN_TREE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
SCAN_TREE_INVERTER     = INVx3_ASAP7_75t_R
SCAN_TREE_FANOUT       = 16
SCAN_TREE_SPAN         = 80

# The kit's transition limit on every pin, in ps
MAX_TRANSITION = 320

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

# Trees of LVT buffers, with the slew at the registers kept well under the
# 60 ps that sign-off allows at the typical corner.
CLOCK_BUFFERS    = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_ROOT       = BUFx12f_ASAP7_75t_L
CLOCK_MAX_SLEW   = 45
CLOCK_MAX_SKEW   = 40

# Clock padding: one buffer, repeated, or on the chains that a level names
# in CLOCK_PAIR_CHAINS pairs of one inverter, each placed as the buffer and
# then given the inverter
CLOCK_PAD_CELL     = BUFx4_ASAP7_75t_L
CLOCK_PAD_INVERTER = INVx4_ASAP7_75t_L

# Hold is repaired with a small margin at FF, where the trees are fastest,
# for the few ps that flat timing reads worse than the partition alone.
HOLD_MARGIN      = 5
SETUP_MARGIN     = 10

# Sign-off extracts the slow corner with its maximum RC, which reads some
# long nets slower than the flow's nominal rules, so slew and capacitance
# are repaired with a margin.
SLEW_MARGIN = 20
CAP_MARGIN  = 10

# Registers that an input pin reaches directly keep half the tree's spread
# at FF as hold margin, given by delay cells where setup has room for them.
PORT_HOLD_MARGIN    = 25
PORT_HOLD_SETUP_ROOM = 80
HOLD_PAD_CELL       = HB1xp67_ASAP7_75t_R

FILL_CELLS = $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
             DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# Cells without function, left out of the netlist with supplies
PHYSICAL_ONLY_CELLS = TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*
