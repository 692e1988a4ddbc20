# ============================================================================
# pins.tcl : partition pin plan, link south and core side north
# ============================================================================

# ----------------------------------------------------------------------------
# South edge, link
# ----------------------------------------------------------------------------

# Channel c takes the c-th fifth of the width, so that its receive pins,
# CRC logic and alignment buffer line up in one column.
set channels  5
set beat_bits 44
set fifth     [expr {$die_width / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set names {}
  for {set bit [expr {$channel * $beat_bits}]} {$bit < ($channel + 1) * $beat_bits} {incr bit} {
    lappend names "mem_rx_data\[$bit\]" "mem_tx_data\[$bit\]"
  }
  foreach bus {mem_rx_valid mem_rx_start mem_tx_valid mem_tx_start mem_wack_ok} {
    lappend names "$bus\[$channel\]"
  }
  set from [expr {$die_xmin + $channel * $fifth}]
  constrain_pins $names bottom $from [expr {$from + $fifth}]
}

# Commands, acknowledges, rate and link reset share the middle fifth.
set centre_x [expr {$die_xmin + $die_width / 2}]
constrain_pins [port_names mem_cmd_* mem_wack_valid mem_rate rst_mem_n] \
  bottom [expr {$centre_x - $fifth / 2}] [expr {$centre_x + $fifth / 2}]

# Both memory clocks come up from the PHY at the centre of the south edge.
set clock_pitch 1.728
place_pin -pin_name clk_mem_fast -layer $vertical_layer \
  -location [list [expr {$centre_x - $clock_pitch}] $die_ymin] -force_to_die_boundary
place_pin -pin_name clk_mem_slow -layer $vertical_layer \
  -location [list [expr {$centre_x + $clock_pitch}] $die_ymin] -force_to_die_boundary

# ----------------------------------------------------------------------------
# North edge, core side
# ----------------------------------------------------------------------------

# At the top the write-merge SRAM stands over the west end of the partition
# and the read-return SRAMs over the east end, with the port's own top logic
# between them. Core-side pins keep to that span.
set north_from [expr {$die_xmin + [lindex $::env(PIN_NORTH_KEEPOUT) 0]}]
set north_to   [expr {$die_xmax - [lindex $::env(PIN_NORTH_KEEPOUT) 1]}]
set north_mid  [expr {($north_from + $north_to) / 2}]
set third      [expr {($north_to - $north_from) / 3}]

constrain_pins [port_names req_* wr_*] \
  top $north_from [expr {$north_from + $third}]
constrain_pins [port_names cfg_* rate_* mark* crc_event link_* flush_busy rst_core_n scan_* clk_scan] \
  top [expr {$north_from + $third}] [expr {$north_to - $third}]
constrain_pins [port_names rd_* line_* wack_*] \
  top [expr {$north_to - $third}] $north_to

place_pin -pin_name clk_core -layer $vertical_layer \
  -location [list $north_mid $die_ymax] -force_to_die_boundary
