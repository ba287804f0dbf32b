source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap

# PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT

estimate_parasitics -placement
report_design_area

save_stage 4_global_place
