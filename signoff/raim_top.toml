# ============================================================================
# raim_top.toml : sign-off of the block with its four port partitions
# ============================================================================

include = "signoff/raim_top.limits.toml"
design  = "designs/raim_top.json"

[vars]
build      = "build/raim_top"
port_build = "build/raim_port"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["constraints/raim_top.fast.sdc"]

[[mode]]
name = "slow"
sdc  = ["constraints/raim_top.slow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/raim_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Read-return buffers, two per port
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Write-merge buffers, one per port
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

# Port partition, hardened once and placed four times
[[macro]]
name = "raim_port"
lef  = "$port_build/raim_port.lef"
gds  = "$port_build/final.gds"
lib  = { slow = "$port_build/raim_port.slow.lib", typical = "$port_build/raim_port.typical.lib", fast = "$port_build/raim_port.fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after global placement, between the chain-end gates, which drive the scan outputs low in the RTL until then"

# ----------------------------------------------------------------------------
# Inputs that no logic reads
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["host_wr_last"]
reason = "the write-data channel counts sixteen beats to a line, and the last flag is only compared with that count by an assertion in simulation"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 26 bits, and a write ignores the bits above a register's width"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_mem0_n", "rst_mem1_n", "rst_mem2_n", "rst_mem3_n"]
to     = ["u_port*.rst_core_n", "u_port*.rst_mem_n"]
reason = "each partition synchronizes its resets in every domain that they reset, and the partition's own sign-off checks those chains"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "the core reset is asserted at any time and released through a reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["fast", "slow"]
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "with scan_mode at 0 the chain-end gates hold the scan inputs away from every flop, and each partition's own sign-off bounds its scan inputs in the functional modes"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "the register request is synchronized into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_wdata", "reg_write"]
reason = "address, write flag and data hold still while the request is high, and are taken only after the synchronized request"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "raim_transmit_control"
text   = ["default: begin"]
reason = "the state register takes only IDLE, DATA and DRAIN from reset on, so the fourth code of its two bits never occurs"

[[coverage.exclude]]
module = "raim_order"
text   = ["default: begin"]
reason = "the scrub state takes only its five named codes from reset on, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "raim_rate_switch"
text   = ["default: begin"]
reason = "the switch state takes only its five named codes from reset on, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "raim_write_merge"
text   = ["default: begin"]
reason = "the fill state takes only its six named codes from reset on, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "raim_order"
text   = ["if (match_open[i] && match_open[j] && line_addr[i] == line_addr[j]) begin"]
reason = "the pairwise compare feeds only the assertion serialized_lines, and its inner branch is taken only when that assertion fails"
