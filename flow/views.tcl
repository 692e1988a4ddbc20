# ============================================================================
# views.tcl : timing view or constraints of a routed level
# ============================================================================

# Each session writes one file of one mode. A timing view is written with
# one corner's cells and macro views loaded alone, so that no view takes
# another corner's delays.
source $::env(FLOW_DIR)/setup.tcl

load_stage final
source $::env(RC_TCL)
read_spef $level_dir/final.spef
set ::clock_tree_built 1

set mode   $::env(VIEW_MODE)
set output $::env(VIEW_FILE)

if {[file extension $output] eq ".sdc"} {

  # Mode constraints: the sign-off SDC with every port budget resolved
  # against this layout's clock arrivals, so that the file stands alone.
  # The parasitics come first, as the budgets are resolved when read.
  read_sdc $::env(MODE_SDC_STEM).$mode.sdc
  write_sdc $output

} else {

  # Timing view: clocks and the mode's case analysis only, and no driving
  # cells that would count into every arc. The library is named after the
  # file (raim_port.fast.ss.lib holds raim_port_fast_ss).
  set ::view_mode $mode
  read_sdc $::env(VIEW_SDC_FILE)
  set library [string map {. _} [file rootname [file tail $output]]]
  write_timing_model -library_name $library $output
}
