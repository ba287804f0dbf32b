read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_DIR)/7_detail_place.def

# PLACED TOP
# The lanes, SRAMs and the top's cells in the channels, without the rails and the supply
# mesh, which cover the whole die.
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options -display_option {Misc/Instances/Pins false} \
  $::env(TOP_DIR)/reports/hpe_top_placed.png
