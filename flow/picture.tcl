# ============================================================================
# picture.tcl : image of the placed or routed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(LEVEL_DIR)/$stage.def

# The placed picture shows cells and macros only, as the straps would hide
# them. The routed one shows the signal layers too, with the power grid's
# upper straps left out. Below about five pixels a um the viewer leaves
# standard cells out.
if {$stage eq "9_place_detail"} {
  set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
} else {
  set hidden {M8 M9 V7 V8 V9 Pad}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -width 4800 $::env(LEVEL_DIR)/$stage.png
