source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap

# PLACEMENT
# The delay cells serve the hold repair only. As buffers of the placer's timing repair
# they cost the lane's port paths up to 70 ps (run lane-12), which the top's egress and
# ingress paths pay.
set_dont_use [get_lib_cells */HB*]
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT

unset_dont_use [get_lib_cells */HB*]

estimate_parasitics -placement
report_design_area

save_stage 4_global_place
