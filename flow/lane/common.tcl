source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(LANE_DIR)
file mkdir $build_dir/reports

# Tool hook, for checks that the place-and-route tool makes at the end of a stage
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# LIBRARIES AND WIRES
proc read_libraries {{corners slow}} {
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty $lib
    }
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

# Behind the tree each mode is read once for each corner, as a scene of its own, because
# the SDC takes the top's clock arrivals from the corner. Wires are estimated or read
# before the SDC, which picks the registers that the port delays count from.
# In the shift scenes scan_en is released: held at 1 it closes every clock gate to the
# timer, which then leaves the gated flops untimed, and their chains would get no hold
# repair. It gets the setup budget of the other shift inputs and no hold check, because
# it stands still through a shift and both sign-off modes hold it constant.
proc open_clocked_stage {previous {wires placement}} {
  read_libraries {slow fast}
  read_db $::build_dir/$previous.odb
  set_layout_rules
  set modes [list func $::SDC_FILE shift $::SHIFT_SDC_FILE]
  foreach {mode sdc} $modes {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env(LIBS_[string toupper $corner])
    }
  }

  switch $wires {
    placement {
      estimate_parasitics -placement
    }
    default {
      read_spef $wires
    }
  }

  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    foreach corner {slow fast} {
      set ::SIGNOFF_ROLE $corner
      read_sdc -mode ${mode}_$corner $sdc
      set_mode ${mode}_$corner
      set_propagated_clock [all_clocks]
      if {$mode eq "shift"} {
        set scan_enable [get_ports $::SCAN_ENABLE]
        unset_case_analysis $scan_enable
        set_input_delay -clock scan_clk -max 3333 $scan_enable
      }
    }
  }
  set_mode func_slow
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# TIMING SUMMARY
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
