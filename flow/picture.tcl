# ============================================================================
# picture.tcl : image of the placed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/9_place_detail.def

# Cells and macros only, as the straps would hide them. Below about five
# pixels a um the viewer leaves standard cells out.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -width 4800 $::env(LEVEL_DIR)/placed.png
