# ============================================================================
# config.mk : settings of the port partition
# ============================================================================

DESIGN = raim_port

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The RTL list is the design description's, so synthesis and sign-off read
# the same files in the same order.
RTL_FILES  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/raim_port.json)
RTL_INCLUDE = rtl/common
BLACKBOXES  =
SDC_FILE    = constraints/raim_port.fast.sdc
MACRO_LEFS  =
MACRO_LIBS  =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_UTILIZATION = 62
CORE_ASPECT      = 2.0
CORE_MARGIN      = 1.08
MACRO_HALO       = 2.16 2.16

# Die width and height fixed at RTL freeze, from the core at 62% of the
# cells then measured (4,551 um2 and the scan flops' 635 um2)
FROZEN_DIE       = 131.328 66.960

# North pins keep clear of the SRAMs that stand over the partition at the
# top: the write-merge SRAM (16.72 um) at the west end and the read-return
# pair (8.36 um) at the east end, each with its halo and buffer room.
PIN_NORTH_KEEPOUT = 22.0 14.0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

MAX_ROUTING_LAYER = M6
PLACE_DENSITY     = 0.70

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_CHAINS  = 8
# The port-clock mux's enable flops run on the falling edges of the two
# memory clocks and stay off the chains, as do the reset synchronizers,
# which have no scan twin.
SCAN_EXCLUDE = u_port_clock_mux.* u_*reset.stage*

# The NAND2 pairs of both clock muxes keep the size that the RTL gives them.
CLOCK_MUX_CELLS = u_port_clock_mux.u_*_gate u_port_clock_mux.u_rate_or u_port_clock_mux.u_*_select \
                  u_port_clock_mux.u_clock_out u_core_clock_mux.u_*_select u_core_clock_mux.u_clock_out

# No chain of the partition lies between the memory clock pins and the
# port-clock mux, so every pad is a buffer.
CLOCK_PAIR_CHAINS =

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

CLOCK_PORTS = clk_core clk_mem_fast clk_mem_slow clk_scan
RESET_PORTS = rst_core_n rst_mem_n

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_SDC_FILE = constraints/raim_port.views.sdc

# The top's layout reads one view of each corner that holds every mode.
VIEW_ALL_MODES = 1
