# ============================================================================
# input_hold.tcl : hold margin at the registers behind input pins
# ============================================================================

# A session of its own after every change to the clock trees, so that the
# constraints pick their reference register as the final reading will.
source $::env(FLOW_DIR)/setup.tcl

load_stage 15_eco
load_scenes 1 extract

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# A level may keep some checks from repair, with its reason.
if {[file exists $::env(FLOW_DIR)/$level/repair_scope.tcl]} {
  source $::env(FLOW_DIR)/$level/repair_scope.tcl
}

# ----------------------------------------------------------------------------
# Hold at the input pins
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival, which
# each reading of the constraints picks anew, at every corner alone in
# sign-off. A register that an input reaches directly may be clocked up to
# half the tree's spread after that one, and flat timing takes that mean
# over the partitions' registers too, which the top's constraints cannot
# see. Paths from input pins and to output pins therefore keep a wider hold
# margin, given by one delay cell on each path concerned. The cell goes on
# the pin nearest the path's end whose setup has room for it, because a
# register's D pin often also ends a data path that hold cells have already
# slowed (a load enable from host_cmd_valid and the held data behind it).
# Pin of the short path nearest its end with setup room, on a net and cell
# that are free, or none
proc pad_pin {end} {
  set first 1
  # The walk ends at the startpoint: on a path from a hardened block that is
  # the block's clock pin, and the clock network lies behind it.
  set start [get_full_name [[$end startpoint] pin]]
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      break
    }
    if {[llength [get_ports -quiet $name]] > 0} {
      if {$first} {
        set first 0
        continue
      }
      break
    }
    set first 0
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net  [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
      continue
    }
    if {[get_property $pin slack_max] >= $::env(PORT_HOLD_SETUP_ROOM)} {
      return $name
    }
  }
  return ""
}

# Pins to pad on the paths from input pins and to output pins whose hold
# slack is under the margin. A level may give paths to its output pins, and
# paths from input pins by the clock that captures them, margins of their
# own, and may ask for the repeater, output and slew steps further down
# (port_hold.tcl).
set output_margin      $::env(PORT_HOLD_MARGIN)
set output_setup_plain 0
set slew_share         1.0
set repeater_power     0
set register_power     0
set spare_hold_margin  0
set spare_hold_flat_margin ""
set spare_hold_partition_margin ""
array set input_clock_margin {}
if {[file exists $::env(FLOW_DIR)/$level/port_hold.tcl]} {
  source $::env(FLOW_DIR)/$level/port_hold.tcl
}

# ----------------------------------------------------------------------------
# Flat reading of the hold cells
# ----------------------------------------------------------------------------

# The block with its partitions is timed flat on this stage's netlist and
# parasitics, each mode and corner in a session of the flat timer of its
# own, and each hold cell keeps the worst of the flat readings at its
# output less the worst of the level's own.
if {$spare_hold_margin > 0 && $spare_hold_flat_margin ne ""} {
  set flat_dir $level_dir/16_input_hold.flat
  file mkdir $flat_dir
  write_verilog $flat_dir/netlist.v
  file copy -force $level_dir/extracted.spef $flat_dir/parasitics.spef
  set ::env(FLAT_TOP)        $::env(DESIGN)
  set ::env(FLAT_PARTITIONS) $::env(PARTITIONS)
  set ::env(FLAT_NETLISTS)   [concat $flat_dir/netlist.v $::env(FLAT_HOLD_NETLISTS)]
  set ::env(FLAT_SPEFS)      [concat $flat_dir/parasitics.spef \
                                [lmap partition $::env(PARTITIONS) {string cat $partition = $::env(FLAT_HOLD_SPEF)}]]
  set ::env(FLAT_EXTRA_SDC)     $::env(FLAT_HOLD_SDC)
  set ::env(FLAT_PHYSICAL_ONLY) $::env(PHYSICAL_ONLY_CELLS)
  array set flat_slack {}
  foreach mode $::env(MODES) {
    foreach corner {slow fast} {
      set stem $flat_dir/${mode}_$corner
      set ::env(FLAT_MODE)   $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_LIBS)   $::env(FLAT_LIBS_$corner)
      set ::env(FLAT_SDC)    $::env(MODE_SDC_STEM).$mode.sdc
      set ::env(FLAT_REPORT) $stem
      file delete $stem.txt
      if {[catch {exec timeout $::env(FLAT_SECONDS) {*}$::env(FLAT_TIMER) $::env(FLAT_HOLD_SCRIPT) >& $stem.log} message]} {
        fail "flat reading of the hold cells in $mode at $corner: $message, see $stem.log"
      }
      set file [open $stem.txt]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      foreach line $lines {
        if {![regexp {^(\S+) (none|-?[0-9.]+)$} $line -> name slack]} {
          fail "unparsed line in $stem.txt: $line"
        }
        if {$slack ne "none" && (![info exists flat_slack($name)] || $slack < $flat_slack($name))} {
          set flat_slack($name) $slack
        }
      }
    }
  }
  array set flat_offset {}
  foreach name [array names flat_slack] {
    set pin [get_pins -quiet $name/Y]
    if {[llength $pin] != 1} {
      fail "hold cell $name of the flat reading is not in the layout"
    }
    set slack [get_property $pin slack_min]
    if {$slack ne ""} {
      set flat_offset($name) [expr {$flat_slack($name) - $slack}]
    }
  }
  puts "Flat reading of the hold cells: [array size flat_slack] read, [array size flat_offset] with an offset"
}

proc input_margin {end margin} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return $margin
  }
  set clock [get_name $clock]
  if {[info exists ::input_clock_margin($clock)]} {
    return [expr {max($margin, $::input_clock_margin($clock))}]
  }
  return $margin
}

proc short_port_paths {margin} {
  set pins {}
  set query [expr {max($margin, $::output_margin)}]
  foreach clock [array names ::input_clock_margin] {
    set query [expr {max($query, $::input_clock_margin($clock))}]
  }
  foreach scene [lmap s [sta::scenes] {$s name}] {
    foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $query] {
      set start [get_full_name [[$end startpoint] pin]]
      set stop  [get_full_name [lindex [[$end path] pins] 0]]
      set to_output [expr {[llength [get_ports -quiet $stop]] > 0}]
      if {[llength [get_ports -quiet $start]] == 0 && !$to_output} {
        continue
      }
      if {[sta::time_sta_ui [$end slack]] >= ($to_output ? $::output_margin : [input_margin $end $margin])} {
        continue
      }
      set pin [pad_pin $end]
      if {$pin eq "" || $pin in $pins} {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Next stronger cell of a repeater, flavour kept; a delay cell becomes a
# buffer
set stronger {
  HB1xp67 BUFx2  HB2xp67 BUFx2  HB3xp67 BUFx3  HB4xp67 BUFx3
  BUFx2 BUFx3  BUFx3 BUFx4f  BUFx4 BUFx6f  BUFx4f BUFx6f  BUFx5 BUFx6f  BUFx6f BUFx8
  INVxp33 INVx1  INVxp67 INVx1  INVx1 INVx2  INVx2 INVx3  INVx3 INVx4  INVx4 INVx5
}

# Gives a repeater the next stronger cell, or returns 0
proc strengthen {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> kind flavour] || ![dict exists $::stronger $kind]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $::stronger $kind]$flavour]
  return 1
}

proc set_master {cell master} {
  [[ord::get_db_block] findInst $cell] swapMaster [[ord::get_db] findMaster $master]
}

proc master_of {cell} {
  [[[ord::get_db_block] findInst $cell] getMaster] getName
}

# Hold slack of one end in one scene
proc end_hold {scene pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -scenes $scene -path_delay min -to [get_pins $pin]] 0] slack]
}

# A register that is still short after one cell gets another, up to three.
global_route -start_incremental
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [short_port_paths $::env(PORT_HOLD_MARGIN)]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set name input_hold_pad_[incr index]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(HOLD_PAD_CELL) \
      -buffer_name $name -net_name ${name}_net
  }
  puts "Input hold pads, round $round: [llength $pins]"
}

# A path captured by a clock with a margin of its own that is still short
# for want of setup room gets larger hold cells instead, each kept while the
# setup slack through it stays above the setup margin.
set larger {HB1xp67 HB2xp67 HB2xp67 HB3xp67 HB3xp67 HB4xp67}
set grown 0
set query 0.0
foreach clock [array names input_clock_margin] {
  set query [expr {max($query, $input_clock_margin($clock))}]
}
foreach scene [lmap s [sta::scenes] {$s name}] {
  foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $query] {
    set start [get_full_name [[$end startpoint] pin]]
    set stop  [get_full_name [lindex [[$end path] pins] 0]]
    if {[llength [get_ports -quiet $start]] == 0 || [llength [get_ports -quiet $stop]] > 0} {
      continue
    }
    set clock [$end target_clk]
    if {$clock eq "NULL" || ![info exists input_clock_margin([get_name $clock])]} {
      continue
    }
    set margin [input_margin $end $::env(PORT_HOLD_MARGIN)]
    if {[sta::time_sta_ui [$end slack]] >= $margin} {
      continue
    }
    foreach pin [[$end path] pins] {
      if {![regexp {^((hold|input_hold_pad_)[0-9]+)/Y$} [get_full_name $pin] -> cell] || \
          [[[ord::get_db_block] findInst $cell] isDoNotTouch]} {
        continue
      }
      while {[end_hold $scene $stop] < $margin} {
        set master [master_of $cell]
        if {![regexp {^(HB[0-9]xp67)(_ASAP7_75t_.*)$} $master -> kind flavour] || ![dict exists $larger $kind]} {
          break
        }
        set_master $cell [dict get $larger $kind]$flavour
        if {[get_property $pin slack_max] < $::env(SETUP_MARGIN)} {
          set_master $cell $master
          break
        }
        incr grown
      }
    }
  }
}
puts "Hold cells made larger on input paths still short of the margin: $grown"

# ----------------------------------------------------------------------------
# Setup margin on paths with hold cells
# ----------------------------------------------------------------------------

# The hold cells of the routed repair were counted before the trim, the ECO
# and the pads above, which can leave a path from an input pin short of the
# setup margin that sign-off's reading of the clock reference needs. Each
# hold cell on such a path is given the next smaller delay cell, and keeps
# it while the hold slack through it stays above the port hold margin. Paths
# to output pins are left as they are, because flat timing reads their hold
# in shift some 30 ps worse than the top alone does.
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set block   [ord::get_db_block]
set resized 0
set seen    [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pins [[$end path] pins]
  if {[llength [get_ports -quiet [get_full_name [lindex $pins 0]]]] > 0 || \
      [llength [get_ports -quiet [get_full_name [lindex $pins end]]]] == 0} {
    continue
  }
  set margin $::env(PORT_HOLD_MARGIN)
  foreach pin $pins {
    if {![regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> cell] || [dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set inst   [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67)(_ASAP7_75t_.*)$} $master -> kind flavour] || ![dict exists $smaller $kind]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $kind]$flavour]
    if {[get_property $pin slack_min] < $margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr resized
  }
}
puts "Hold cells made smaller on paths short of the setup margin: $resized"

# ----------------------------------------------------------------------------
# Spare hold cells
# ----------------------------------------------------------------------------

# The hold repairs of several stages each pad a path that looks short at
# that stage, and a path can end with far more hold than it needs. A level
# can have each hold cell taken out while the worst hold slack through it,
# less the cell's own shortest delay, stays at or above a margin. Cells
# that drive or are driven by a block pin stay, and setup only gains.
#
# With a flat reading, the hold slack of the block with its partitions at
# each cell is known at the start of the stage, and its difference from the
# level's own reading then follows the cell through the step. A cell is
# then taken out only while both readings keep their margins, and a cell
# without a flat reading stays. A level can give paths that start at a
# partition's pins a wider margin in its own reading. Without a flat
# reading, paths that end at a block pin keep the output margin.
proc spare_hold_candidate {inst} {
  if {![regexp {^(hold|input_hold_pad_)[0-9]+$} [$inst getName]] || [$inst isDoNotTouch] ||
      ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ([llength [$net getBTerms]] > 0 || [$net isDoNotTouch])} {
      return 0
    }
  }
  return 1
}

# Worst hold slack of the paths through a pin from the given startpoints,
# over every scene, or "" where none passes
proc worst_hold_through {pin from} {
  set worst ""
  foreach end [find_timing_paths -from $from -through $pin -path_delay min] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc spare_hold_fits {name slack delay} {
  global spare_hold_margin spare_hold_flat_margin spare_hold_partition_margin output_margin flat_offset
  set room [expr {$slack - $delay}]
  if {$spare_hold_flat_margin ne ""} {
    if {![info exists flat_offset($name)] || $room < $spare_hold_margin ||
        $room + $flat_offset($name) < $spare_hold_flat_margin} {
      return 0
    }
    if {$spare_hold_partition_margin eq "" || $room >= $spare_hold_partition_margin} {
      return 1
    }
    set partitions [get_cells -quiet $::env(PARTITIONS)]
    if {[llength $partitions] == 0} {
      return 1
    }
    set from_partitions [worst_hold_through [get_pins $name/Y] $partitions]
    return [expr {$from_partitions eq "" || $from_partitions - $delay >= $spare_hold_partition_margin}]
  }
  if {$room < min($spare_hold_margin, $output_margin)} {
    return 0
  }
  if {$room >= max($spare_hold_margin, $output_margin)} {
    return 1
  }
  set worst [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min] 0]
  set end [get_full_name [lindex [[$worst path] pins] 0]]
  set margin [expr {[llength [get_ports -quiet $end]] > 0 ? $output_margin : $spare_hold_margin}]
  return [expr {$room >= $margin}]
}

if {$spare_hold_margin > 0} {
  set removed 0
  set refused 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_hold_candidate $inst]} {
      continue
    }
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    set edge  [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    if {$slack eq "" || [llength $edge] != 1} {
      continue
    }
    set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    if {![spare_hold_fits $name $slack $delay]} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      fail "hold cell $name not found by name"
    }
    remove_buffers $cell
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      incr removed
    } else {
      incr refused
    }
  }
  puts "Spare hold cells taken out: $removed, refused by the tool: $refused"
}

# ----------------------------------------------------------------------------
# Repeaters sized for power
# ----------------------------------------------------------------------------

# Setup repair on placement estimates leaves many repeaters at the largest
# sizes, on nets that a smaller one drives well inside the slew limit. A
# level can have each of those sized down one step at a time, for as long as
# the setup slack through it stays above the setup margin, the slew at its
# loads under the repair's slew margin, and the hold slack at its driver
# where it was.
set size_down {
  BUFx24 BUFx16f  BUFx16f BUFx12f  BUFx12f BUFx10  BUFx12 BUFx10  BUFx10 BUFx8  BUFx8 BUFx6f
  BUFx6f BUFx5  BUFx5 BUFx4f  BUFx4f BUFx4  BUFx4 BUFx3  BUFx3 BUFx2
}

# Largest slew at the load pins given
proc worst_slew {loads} {
  set slew 0.0
  foreach load $loads {
    set load_slew [get_property $load slew_max]
    if {$load_slew ne ""} {
      set slew [expr {max($slew, $load_slew)}]
    }
  }
  return $slew
}

# Sizes a cell down along a chain of masters one step at a time, for as
# long as the check, run in the caller's scope after each step, returns 1.
# The step that fails is taken back. Returns the steps kept.
proc size_down_while {inst kind flavour chain check} {
  set kept 0
  while {[dict exists $chain $kind]} {
    set master [[$inst getMaster] getName]
    set kind [dict get $chain $kind]
    $inst swapMaster [[ord::get_db] findMaster $kind$flavour]
    if {![uplevel 1 $check]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
    incr kept
  }
  return $kept
}

set slew_bound [expr {(1.0 - $::env(SLEW_MARGIN) / 100.0) * $::env(MAX_TRANSITION)}]
if {$repeater_power} {
  set steps 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getName]
    if {![regexp {^(load_slew|max_length|wire|rebuffer|split|gain)[0-9]+$} $cell] || [$inst isDoNotTouch] ||
        ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind flavour] ||
        ![dict exists $size_down $kind]} {
      continue
    }
    set output [get_pins $cell/Y]
    set input  [get_pins $cell/A]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set loads  [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set driver_hold [expr {[llength $driver] == 1 ? [get_property $driver slack_min] : ""}]
    set kept [size_down_while $inst $kind $flavour $size_down {
      set setup [get_property $output slack_max]
      set hold  [expr {$driver_hold eq "" ? "" : [get_property $driver slack_min]}]
      expr {$setup ne "" && $setup >= $::env(SETUP_MARGIN) && [worst_slew $loads] <= $slew_bound &&
            ($hold eq "" || $hold >= min($driver_hold, $::env(HOLD_MARGIN)))}
    }]
    if {$kept > 0} {
      incr steps $kept
      incr cells
    }
  }
  puts "Repeaters sized down: $cells, by $steps steps"
}

# ----------------------------------------------------------------------------
# Registers sized for power
# ----------------------------------------------------------------------------

# The setup repair sizes registers up on paths that later stages shorten
# again, and a larger scan flop draws more clock power at every edge. A
# level can have each register sized down one step at a time, for as long
# as the setup slack at its data input and its output stays above the
# setup margin, the slew at its loads under the repair's slew margin, and
# the hold slack at both where it was or above the hold margin.
set register_down {SDFHx4 SDFHx3  SDFHx3 SDFHx2  SDFHx2 SDFHx1}
if {$register_power} {
  set steps 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] ||
        ![regexp {^(SDFHx[0-9])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind flavour] ||
        ![dict exists $register_down $kind]} {
      continue
    }
    set cell   [$inst getName]
    set output [get_pins -quiet $cell/QN]
    set input  [get_pins -quiet $cell/D]
    if {[llength $output] != 1 || [llength $input] != 1} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set input_hold  [get_property $input slack_min]
    set output_hold [get_property $output slack_min]
    set kept [size_down_while $inst $kind $flavour $register_down {
      set ok [expr {[worst_slew $loads] <= $slew_bound}]
      foreach {pin was} [list $input $input_hold $output $output_hold] {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup eq "" || $setup < $::env(SETUP_MARGIN) ||
            ($was ne "" && $hold ne "" && $hold < min($was, $::env(HOLD_MARGIN)))} {
          set ok 0
        }
      }
      set ok
    }]
    if {$kept > 0} {
      incr steps $kept
      incr cells
    }
  }
  puts "Registers sized down: $cells, by $steps steps"
}

# ----------------------------------------------------------------------------
# Repeaters on short paths and weak drivers
# ----------------------------------------------------------------------------

# The top's own timing credits an output path with the clock tree that its
# register shares with the reference register of the port budget. Flat
# timing takes that reference among the partitions' registers, which share
# only the root, so a level can have paths to output pins judged without
# that credit. A delay cell on such a path becomes a buffer, and other
# repeaters get one size up, each kept only while the hold slack through it
# stays above the port hold margin.
if {$output_setup_plain} {
  set ::sta_crpr_enabled 0
  set changed 0
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pins [[$end path] pins]
    set stop [get_full_name [lindex $pins 0]]
    if {[llength [get_ports -quiet $stop]] == 0} {
      continue
    }
    foreach pin $pins {
      if {![regexp {^((load_slew|max_length|wire|rebuffer|split|gain)[0-9]+)/Y$} [get_full_name $pin] -> cell] || \
          [dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      set master [master_of $cell]
      if {![strengthen $cell]} {
        continue
      }
      if {[get_property $pin slack_min] < $output_margin} {
        set_master $cell $master
        continue
      }
      incr changed
    }
    puts [format "Output path to %s: setup slack %.1f ps without the credit, %.1f ps after" $stop \
      [sta::time_sta_ui [$end slack]] [get_property [get_ports $stop] slack_max]]
  }
  set ::sta_crpr_enabled 1
  puts "Repeaters made stronger on output paths: $changed"
}

# Sign-off's extraction has read slews some 8% above the layout tool's on
# long nets, so a level can have the drivers of pins over a share of the
# limit made stronger.
if {$slew_share < 1.0} {
  set bound [expr {$slew_share * $::env(MAX_TRANSITION)}]
  set changed 0
  set seen [dict create]
  set left {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend left [get_full_name $pin]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set master [master_of $cell]
    set hold [get_property $driver slack_min]
    if {[strengthen $cell] && $hold ne "" && [get_property $driver slack_min] < $::env(HOLD_MARGIN)} {
      set_master $cell $master
    }
    if {[master_of $cell] eq $master} {
      lappend left [get_full_name $pin]
      continue
    }
    incr changed
    puts [format "Slew at %s: %.1f ps, driver %s now %s" [get_full_name $pin] $slew $cell [master_of $cell]]
  }
  puts "Drivers made stronger for slew over [format %.0f $bound] ps: $changed, left: [llength $left] $left"
}

detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $level_dir/16_input_hold.drc.rpt
step route_checks {
  check_placement -verbose
}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract
set report_base $level_dir/16_input_hold
source $::env(FLOW_DIR)/timing_scenes.tcl

save_stage 16_input_hold
