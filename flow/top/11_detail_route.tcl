source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 10_global_route
source [file join [file dirname [info script]] route_check.tcl]

# DETAILED ROUTE
# The global route is built again from the same placement, since guides read from a file
# give the timer no estimates.
checked_global_route $build_dir/reports/congestion_detail_route.rpt
route_in_calls $build_dir/reports/route_drc.rpt $DETAIL_ROUTE_ITERATIONS
check_antennas -report_file $build_dir/reports/antenna_detail_route.txt

save_stage 11_detail_route

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so it follows the save, and
# the next stage reads the parasitics from this file. A layout with shorts is refused,
# and is then carried to fill and GDS without the ECO, with its faults in the route
# report.
file delete $build_dir/11_detail_route.spef
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "extraction refused: $message"
} else {
  write_spef $build_dir/11_detail_route.spef
}
