read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# LANE
# Cells and the upper wires with the M5 and M6 straps, without the rails that cover
# every row.
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)
