source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(TOP_DIR)
file mkdir $build_dir/reports

# LIBRARIES AND WIRES
# The cell libraries come first, since the first file sets the time unit (ps), and the
# SRAM views, which are in ns and typical only, last. They serve every corner.
proc corner_libraries {corner} {
  set upper [string toupper $corner]
  concat $::env(LIBS_$upper) $::env(LANE_LIB_$upper) $::env(MACRO_LIBS)
}

proc read_libraries {{corners slow}} {
  set done {}
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      if {$lib ni $done} {
        read_liberty $lib
        lappend done $lib
      }
    }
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

# Behind the tree each mode is timed at both corners, each pair as a scene of its own,
# because the port delays count from the registers' mean arrival at that corner. Wires are
# estimated or read before the SDC, which picks the registers that the port delays count
# from. In the shift scenes scan_en is released: held at 1 it closes every clock gate to
# the timer, which then leaves the gated flops untimed and their chains without hold
# repair. It gets the setup budget of the other shift inputs and no hold check, because
# it stands still through a shift and both sign-off modes hold it constant.
proc open_clocked_stage {previous {wires placement}} {
  read_libraries {slow fast}
  read_db $::build_dir/$previous.odb
  set_layout_rules
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
    }
  }

  if {$wires eq "placement"} {
    estimate_parasitics -placement
  } elseif {$wires eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    read_spef $wires
  }

  set ::clock_tree_built 1
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_sdc -mode ${mode}_$corner [dict get $::MODE_SDC $mode]
      set_mode ${mode}_$corner
      set_propagated_clock [all_clocks]
      if {$mode eq "shift"} {
        set scan_enable [get_ports $::SCAN_ENABLE]
        unset_case_analysis $scan_enable
        set_input_delay -clock scan_clk -max 3000 $scan_enable
      }
    }
  }
  set_mode func_slow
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

# PORT BUFFERS
# Timing repair may take out a buffer that buffer_ports put on a port, which leaves the
# port on logic (rst_core_n on run top-25). Such a port gets a buffer again, beside its
# pin. The clock ports get their feeds with the trees.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core scan_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name port_buffer_$name -net_name port_buffer_$name
    puts "port buffer: [$bterm getName]"
  }
}

# CLOCK PIN SLEW
# Sign-off limits the slew at clock pins to 60 ps at TT, and the tree builder left a few
# leaves with many sinks or long wires near it (61.9 ps on run top-22). The driver of a
# clock pin over the limit given, at SS, takes the next larger of the tree's buffers.
proc size_up_clock_leaves {limit buffers} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {$cell ni $drivers} {
        lappend drivers $cell
      }
    }
  }
  foreach name $drivers {
    set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set index [lsearch -exact $buffers $master]
    # The port registers' branch and the trunks are fixed (dont_touch) and keep their cells.
    if {$index < 0 || $index == [llength $buffers] - 1 || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
      puts "clock slew: $name ($master) left as it is"
      continue
    }
    puts "clock slew: $name $master -> [lindex $buffers [expr {$index + 1}]]"
    replace_cell [get_cells $name] [lindex $buffers [expr {$index + 1}]]
  }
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

# One line for each scene, in ps: setup and hold worst slack and total negative slack.
proc report_scenes {name} {
  set summary [open $::build_dir/reports/${name}_timing.txt w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set line [format "%-10s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::build_dir/reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::build_dir/reports/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build_dir/reports/${name}_electrical.txt
}

# PORT HOLD MARGIN
# The port budgets count from the register nearest the clock's mean arrival. Behind the
# tree the flow picks it among the flip-flops alone, while sign-off's timer also counts
# the lockup latches: on run top-15 sign-off's pick arrived 11 ps earlier at FF, and the
# lanes' rx_tvalid and rx_tlast pins that held at -6.8 ps in the flow missed by 17.9 ps
# there. Each hold repair therefore asks PORT_HOLD_MARGIN ps more of the inputs that
# count from that register, and the margin is taken off again before any report. The
# earlier early delay is removed first: added to, it stayed in force, and every report
# and step after a hold repair read those inputs' hold 6 ps short (run top-32).
proc port_hold_margin {margin} {
  set ports [get_ports $::PORT_HOLD_PORTS]
  foreach scene {func_slow func_fast} {
    set_mode $scene
    unset_input_delay -min -clock clk_core $ports
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$margin}] -add_delay $ports
  }
  set_mode func_slow
}

proc repair_hold {margin} {
  port_hold_margin $::PORT_HOLD_MARGIN
  repair_timing -hold -hold_margin $margin
  port_hold_margin 0
}

# DETAILED ROUTE IN CALLS
# The router ends a call that stops gaining; a further call starts again from its wires.
proc route_in_calls {report iterations} {
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  for {set call 2} {$call <= $::DETAIL_ROUTE_CALLS} {incr call} {
    detailed_route -output_drc $report -droute_time_limit $::DETAIL_ROUTE_CALL_SECONDS -verbose 1
  }
}
