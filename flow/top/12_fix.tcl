source [file join [file dirname [info script]] common.tcl]

# Last misses on the rerouted top, timed on its extracted wires: setup at the egress
# outputs and the lanes' pins, and hold on scan links that the reroute stage lengthened.
# Only the ends that miss the margins are changed, and only their nets are routed again.
if {![file exists $build_dir/12_reroute.spef]} {
  read_libraries
  read_db $build_dir/12_reroute.odb
  save_stage 12_fix
} else {
  open_clocked_stage 12_reroute $build_dir/12_reroute.spef
  report_scenes fix_before

  global_route -start_incremental
  repair_timing -setup -setup_margin $FIX_SETUP_MARGIN -skip_pin_swap
  # No early margin at the ports here: with it, the repair put 540 hold buffers on the
  # lanes' ingress paths that the ECO had trimmed, and 49 of them missed setup at SS
  # by up to 13.1 ps in sign-off (run top-38).
  repair_timing -hold -hold_margin $FIX_HOLD_MARGIN
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_calls $build_dir/reports/fix_drc.rpt $ECO_ROUTE_ITERATIONS
  save_stage 12_fix

  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "extraction refused: $message"
  } else {
    write_spef $build_dir/12_fix.spef
    read_spef $build_dir/12_fix.spef
    report_scenes fix
  }
}
