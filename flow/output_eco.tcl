# ============================================================================
# output_eco.tcl : repeater sizing on output paths of the routed design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 16_input_hold

# A level without settings of its own passes its layout on unchanged.
set settings $::env(FLOW_DIR)/$level/output_eco.tcl
if {![file exists $settings]} {
  save_stage 17_output_eco
  exit
}

load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

source $settings

# ----------------------------------------------------------------------------
# Repeater ladders
# ----------------------------------------------------------------------------

# Stronger cells of each repeater, in order, flavour kept. A delay cell may
# become a buffer.
set ladders {
  HB1xp67 {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  HB2xp67 {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx2   {BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx3   {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx4   {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx4f  {BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx5   {BUFx6f BUFx8 BUFx10 BUFx12f}
  BUFx6f  {BUFx8 BUFx10 BUFx12f}
  BUFx8   {BUFx10 BUFx12f}
  BUFx10  {BUFx12f}
  INVxp67 {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
  INVx1   {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
  INVx2   {INVx3 INVx4 INVx5 INVx6 INVx8}
  INVx3   {INVx4 INVx5 INVx6 INVx8}
  INVx4   {INVx5 INVx6 INVx8}
  INVx5   {INVx6 INVx8}
  INVx6   {INVx8}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc end_setup {port} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0] slack]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Each output path short of the margin, judged without the reconvergence
# credit as flat timing judges it, has each repeater on it tried at every
# stronger size. The size that gives the path the most setup slack stays,
# while the hold slack through the repeater keeps the output hold margin.
set ::sta_crpr_enabled 0
set block [ord::get_db_block]
set sized [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set short [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pins [[$end path] pins]
    set port [get_full_name [lindex $pins 0]]
    if {[llength [get_ports -quiet $port]] > 0 && [string match $output_ports $port] && ![dict exists $short $port]} {
      dict set short $port $pins
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {port pins} $short {
    set before [end_setup $port]
    foreach pin $pins {
      if {[llength [get_ports -quiet [get_full_name $pin]]] > 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [master_of $inst]
      if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> kind flavour] || ![dict exists $ladders $kind]} {
        continue
      }
      set best $master
      set best_slack [end_setup $port]
      foreach candidate [dict get $ladders $kind] {
        set found [[ord::get_db] findMaster $candidate$flavour]
        if {$found eq "NULL"} {
          continue
        }
        $inst swapMaster $found
        set slack [end_setup $port]
        if {$slack > $best_slack && [get_property $pin slack_min] >= $output_hold_margin} {
          set best $candidate$flavour
          set best_slack $slack
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        dict set sized [$inst getName] $best
      }
    }
    puts [format "Round %d, output %s: setup slack %.1f ps, %.1f ps after" $round $port $before [end_setup $port]]
  }
}
set ::sta_crpr_enabled 1
puts "Repeaters sized on output paths: [dict size $sized]"

# ----------------------------------------------------------------------------
# Placement and routing of the sized cells
# ----------------------------------------------------------------------------

if {[dict size $sized] > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $level_dir/17_output_eco.drc.rpt
  step route_checks {
    check_placement -verbose
  }
  global_connect
  check_supplies
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/17_output_eco
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 17_output_eco
