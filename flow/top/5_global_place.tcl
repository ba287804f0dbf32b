source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap

# PLACEMENT
# The macros are fixed, so the top's cells can only take the channels, and the ports
# and macro pins draw each unit beside the lanes or banks it serves.
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT

estimate_parasitics -placement
report_design_area

save_stage 5_global_place
