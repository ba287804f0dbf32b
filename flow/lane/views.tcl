source [file join [file dirname [info script]] common.tcl]

# One corner in each session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/12_final.odb
set_layout_rules
read_spef $build_dir/hpe_lane.spef

# The SDC has no driving cells, which the model would count into every arc. The top
# times the lane ports with its own drivers.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name hpe_lane_$corner $build_dir/hpe_lane_$corner.lib
# The abstract as written; the make rule draws its obstructions along the pin edges
# from the lane's GDS (abstract.py).
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/views/hpe_lane.abstract.lef
}
