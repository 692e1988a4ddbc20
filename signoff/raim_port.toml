# ============================================================================
# raim_port.toml : sign-off of the port partition
# ============================================================================

include = "signoff/raim_port.limits.toml"
design  = "designs/raim_port.json"

[vars]
build = "build/raim_port"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["constraints/raim_port.fast.sdc"]

[[mode]]
name = "slow"
sdc  = ["constraints/raim_port.slow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/raim_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition holds no SRAM. The testbench runs it inside the top, whose
# read-return and write-merge buffers need their models.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Core side: the top's host budgets, after the top's registers
[[timing.port]]
name      = ["req_*", "wr_*", "cfg_*", "rate_set", "rate_value", "rd_*", "line_*", "wack_*",
             "mark", "crc_event", "rate_now", "link_up", "link_idle", "flush_busy"]
modes     = ["fast", "slow"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.500]

# Link pins: 40% of the port period and 25 ps for the top's pin strip
[[timing.port]]
name      = ["mem_*"]
modes     = ["fast"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name      = ["mem_*"]
modes     = ["slow"]
input_ns  = [0.0, 0.691]
output_ns = [0.0, 0.691]

# Scan pins in functional modes: the top's route from its west edge, which
# takes up to 300 ps of the top's bound on these pins
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["fast", "slow"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Every pin in shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every pin
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, between the chain-end gates, which drive the scan outputs low in the RTL until then"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift comes first for these: scan_mode bypasses the reset synchronizers,
# and the port clock follows clk_scan whatever the enable flops hold.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_rate_control.select_slow", "u_rate_control.both_held", "u_port_clock_mux.u_fast_hold", "u_port_clock_mux.u_slow_hold"]
reason = "in shift the tester holds the rate select still, and the mux enable flops clock nothing that shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mem_n"]
reason = "each reset is asserted at any time and released through a reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel[*].u_align_buffer.write_gray", "u_beat_crossing.read_gray", "u_beat_crossing.write_gray",
          "u_command_crossing.read_gray", "u_command_crossing.write_gray", "u_wack_crossing.write_gray",
          "u_link_state.accept_ok", "u_link_state.flush_busy", "u_link_state.link_up",
          "u_rate_control.request_toggle", "u_rate_control.settle"]
reason = "Gray-coded FIFO pointers and level flags, each through a two-stage synchronizer"

# Both resets held gate the rate select on its way into the mux
[[crossing]]
scheme   = "synchroniser"
from     = ["u_rate_control.select_slow", "u_rate_control.both_held"]
to       = ["u_port_clock_mux.u_fast_sync", "u_port_clock_mux.u_slow_sync"]
gated_by = ["u_rate_control.select_slow", "u_rate_control.both_held"]
reason   = "glitch-free clock mux: the rate select is synchronized on the falling edge of each source, behind the other source's enable"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rate_control.both_held"]
reason = "level flag of both resets held, through a two-stage synchronizer into the link domain"

[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_align_buffer.g_entry[*].value", "u_beat_crossing.g_entry[*].value",
          "u_command_crossing.g_entry[*].value", "u_wack_crossing.g_entry[*].value",
          "u_rate_control.request_value"]
reason = "FIFO entries are read only once the synchronized write pointer shows them written, and the rate value only after its request toggle has crossed"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "raim_transmit_control"
text   = ["default: begin"]
reason = "the state register takes only IDLE, DATA and DRAIN from reset on, so the fourth code of its two bits never occurs"
