read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The lanes, SRAMs and the top's cells and wires, without the rails, the supply mesh and
# the DMA stripes, which cover the whole die.
set options {}
foreach layer {M1 M2 M8 M9 V1 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Blockages/Routing Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
