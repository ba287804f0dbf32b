source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(LANE_DIR)
file mkdir $build_dir/reports

# Tool hook, for checks that the place-and-route tool makes at the end of a stage
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# LIBRARIES AND WIRES
proc read_libraries {} {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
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
