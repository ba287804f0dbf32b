source [file join [file dirname [info script]] common.tcl]

file delete $build_dir/12_eco.spef
if {![file exists $build_dir/11_detail_route.spef]} {
  # UNEXTRACTED LAYOUT
  # Extraction refused the route, so nothing is repaired and the layout goes on as it is.
  read_libraries
  read_db $build_dir/11_detail_route.odb
  save_stage 12_eco
} else {
  open_clocked_stage 11_detail_route $build_dir/11_detail_route.spef
  report_scenes eco_before

  # REPAIR ON EXTRACTED WIRES
  # Only the ends that still miss are changed. New and resized cells are legalized, and
  # only their nets are routed again.
  # As at the global route, the electrical repair stays out, since it buffers long nets
  # over the lanes and SRAMs for coupling that no limit asks for.
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_hold 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_calls $build_dir/reports/eco_drc.rpt $ECO_ROUTE_ITERATIONS

  save_stage 12_eco

  # As after the detailed route, a layout with shorts is refused and goes on to fill and
  # GDS with its faults in the route report.
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "extraction refused: $message"
  } else {
    write_spef $build_dir/12_eco.spef
  }
}
