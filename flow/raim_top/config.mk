# ============================================================================
# config.mk : settings of the top level
# ============================================================================

DESIGN = raim_top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The RTL list is the design description's, the partition's RTL included.
# The partition is a black box here, and the SRAMs come from their views.
RTL_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/raim_top.json)
RTL_INCLUDE  = rtl/common
BLACKBOXES   = raim_port
SDC_FILE     = constraints/raim_top.fast.sdc

# Synthesis sees the partition as a black box and needs none of its views,
# while layout reads the abstract, the timing views and the clock shares of
# the routed partition.
PARTITION_LEF    = build/raim_port/raim_port.lef
PARTITION_LIB    = build/raim_port/raim_port.slow.lib
PARTITION_FAST_LIB = build/raim_port/raim_port.fast.lib
PARTITION_SHARES = build/raim_port/clock_shares.tcl
SRAM_NAMES       = fakeram_256x128 fakeregfile_128x64
SRAM_LIBS        = $(foreach name,$(SRAM_NAMES),$(KIT_LIB_DIR)/$(name).lib)
MACRO_LEFS       = $(foreach name,$(SRAM_NAMES),$(KIT_LEF_DIR)/$(name).lef) $(PARTITION_LEF)
MACRO_LIBS       = $(SRAM_LIBS) $(PARTITION_LIB)
MACRO_FAST_LIBS  = $(SRAM_LIBS) $(PARTITION_FAST_LIB)
SYNTH_MACRO_LIBS = $(SRAM_LIBS)
PARTITION_NETLIST = build/raim_port/final.v
PARTITION_SPEF    = build/raim_port/final.spef
TOP_INPUTS       = $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_TYPICAL_LIB) $(PARTITION_FAST_LIB) $(PARTITION_SHARES) \
                   $(PARTITION_NETLIST) $(PARTITION_SPEF)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_ASPECT = 4.0
CORE_MARGIN = 1.08

# Partition row: u_port0 at the west, channels of 5.184 um (at most 8), and
# a strip of 5.4 um below it for the port buffers of the link pins, so
# that the row starts on the macro grid.
PARTITIONS = u_port0 u_port1 u_port2 u_port3
CHANNEL    = 5.184
PIN_STRIP  = 5.40

# The halo is half a channel, so no row survives in a channel, and it keeps
# room for hold buffers in front of the SRAM pins.
MACRO_HALO = 2.592 2.16

# The port digit of an SRAM is the first number in its instance name.
SRAM_PORT_PATTERN = {^[^.]*?([0-3])}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

MAX_ROUTING_LAYER = M7
PLACE_DENSITY     = 0.60

# Buffers that timing-driven global placement adds belong to no region, and
# the legalizer then puts them outside every region, far from the logic
# that they serve, so none are kept. The repair after placement adds what
# the regions' logic needs, and those cells join their region.
PLACE_KEEP_RESIZE  = 0
PLACE_REPAIR_SETUP = 1

# Noise repair on global routes took 8,171 buffers on 10,200 nets into or
# over the partitions (run top-18), for no sign-off limit. It stays on in
# placement, where it also cuts the long crossings to the register block.
NOISE_REPAIR = 0

# The routed top lost up to 26 ps of setup between global route and the
# routed repair (top-13), which its rounds could not win back, so repair
# before routing keeps 30 ps in hand.
SETUP_MARGIN = 30

# The last repair takes spare hold cells out by the flat timing of the block
# with its routed partitions.
FLAT_HOLD_NETLISTS = $(PARTITION_NETLIST)
FLAT_HOLD_SPEF     = $(PARTITION_SPEF)
FLAT_HOLD_SDC      = constraints/raim_top.flat.sdc
FLAT_HOLD_SCRIPT   = scripts/hold_room.tcl
FLAT_HOLD_INPUTS   = $(FLAT_HOLD_NETLISTS) $(FLAT_HOLD_SPEF) $(FLAT_HOLD_SDC) $(FLAT_HOLD_SCRIPT) scripts/flat_load.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains are 32 to 39; the partitions take 0 to 31.
SCAN_CHAINS      = 8
SCAN_FIRST_CHAIN = 32
SCAN_EXCLUDE     = u_*reset.stage*

# The NAND2 pairs of the core clock mux keep the size that the RTL gives them.
CLOCK_MUX_CELLS = u_core_clock_mux.u_*_select u_core_clock_mux.u_clock_out

# The memory clocks' routes to the partitions feed the port-clock muxes,
# whose output duty cycle is specified, so their pads are inverter pairs.
CLOCK_PAIR_CHAINS = *_clk_mem_fast_pad *_clk_mem_slow_pad

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

CLOCK_PORTS = clk_core clk_mem_fast clk_mem_slow clk_scan
RESET_PORTS = rst_core_n rst_mem0_n rst_mem1_n rst_mem2_n rst_mem3_n

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_SDC_FILE = constraints/raim_top.views.sdc

# The partition's view and the SRAMs' at the typical corner, for the top's
# own views at that corner
PARTITION_TYPICAL_LIB = build/raim_port/raim_port.typical.lib
MACRO_TYPICAL_LIBS    = $(SRAM_LIBS) $(PARTITION_TYPICAL_LIB)
