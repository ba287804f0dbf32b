source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(TOP_DIR)
file mkdir $build_dir/reports

# LIBRARIES AND WIRES
# The cell libraries come first, since the first file sets the time unit (ps), and the
# SRAM views, which are in ns, last.
proc read_libraries {} {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
  read_liberty $::env(LANE_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
    read_lef $lef
  }
}

proc set_layout_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(RC_TCL)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# STAGES
proc open_stage {previous} {
  read_libraries
  read_db $::build_dir/$previous.odb
  read_sdc $::SDC_FILE
  set_layout_rules
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# FLOORPLAN GEOMETRY
# Sizes come from the lane and SRAM outlines. Each SRAM column holds six 256x128 macros
# and one 256x64. The die height is set by the taller of the lane stack and the column,
# and the shorter one spreads its spare height over its gaps.
proc floorplan_geometry {} {
  global lane_width lane_height ram_width column_height stack_height ram_gap
  global lane_x lane_y column_x column_top die_width die_height
  set db [ord::get_db]
  set lane [$db findMaster $::LANE_MASTER]
  set lane_width [ord::dbu_to_microns [$lane getWidth]]
  set lane_height [ord::dbu_to_microns [$lane getHeight]]
  set flow [$db findMaster fakeram_256x128]
  set ram_width [ord::dbu_to_microns [$flow getWidth]]
  set column_height [expr {6 * [ord::dbu_to_microns [$flow getHeight]] \
    + [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getHeight]]}]
  set stack_height [expr {8 * $lane_height + 7 * $::LANE_CHANNEL}]

  # Lane origins sit on a 0.576 um grid in x and 0.192 um in y, the common pitch of the
  # M3 to M7 tracks, so that lane pins fall on the top's tracks. Every channel is rounded
  # down, so that none grows past its width.
  set lane_x [snap_down $::EDGE_CHANNEL 0.576]
  set column_x(west) [snap_down [expr {$lane_x + $lane_width + $::TABLE_CHANNEL}] 0.576]
  set column_x(east) [snap_down [expr {$column_x(west) + $ram_width + $::TABLE_CHANNEL}] 0.576]
  set die_width [snap_down [expr {$column_x(east) + $ram_width + $::EDGE_CHANNEL}] 0.216]
  set bottom [snap_down $::EDGE_CHANNEL 0.192]
  set stack_bottom [snap_down [expr {$bottom + max(0.0, ($column_height - $stack_height) / 2)}] 0.192]
  set lane_pitch [snap_down [expr {$lane_height + $::LANE_CHANNEL}] 0.192]
  for {set index 0} {$index < 8} {incr index} {
    set lane_y($index) [expr {$stack_bottom + (7 - $index) * $lane_pitch}]
  }
  set column_top [expr {max($lane_y(0) + $lane_height, $bottom + $column_height)}]
  set ram_gap [expr {max(0.0, ($column_top - $bottom - $column_height) / 6)}]
  set die_height [snap_down [expr {$column_top + $::EDGE_CHANNEL}] 0.27]
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# REPORTS
proc report_clock_slack {clock file} {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack]}]
  }
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set worst [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
  set line [format "%-8s WNS %8.1f ps  TNS %12.1f ps  failing endpoints %d" $clock \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $ends]]
  puts $line
  puts $file $line
}
