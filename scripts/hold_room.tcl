# ============================================================================
# hold_room.tcl : flat hold slack at the top's hold cells
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# One line for each hold cell of the top: its name and the worst hold slack
# at its output in this mode and corner (ps). A cell that no hold check
# reaches is written with the slack "none".
set written 0
set out [open $report_stem.txt w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^(hold|input_hold_pad_)[0-9]+$} $name]} {
    continue
  }
  set pin [get_pins -quiet $name/Y]
  if {[llength $pin] != 1} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts $out "$name none"
  } elseif {[string is double -strict $slack]} {
    puts $out [format "%s %.3f" $name [expr {$slack * $ps_per_unit}]]
  } else {
    fail "hold slack at $name/Y is not a number: $slack"
  }
  incr written
}
close $out

if {$written == 0} {
  fail "no hold cell found at the top"
}
puts "Hold room $mode $corner: $written cells"
