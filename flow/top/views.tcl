source [file join [file dirname [info script]] common.tcl]

# One corner in each session, with the lanes' model of that corner: with both corners
# loaded, the fast view would take the slow clock-to-output and hide hold misses.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/13_final.odb
set_layout_rules
read_spef $build_dir/hpe_top.spef

# The SDC has no driving cells, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name hpe_top_$corner $build_dir/hpe_top_$corner.lib
