source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch

# ELECTRICAL REPAIR
# Every port gets a buffer of its own, and the scan enable, which reaches every flop, gets
# a tree from the slew and capacitance repair.
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L

# TIMING REPAIR
# The repair buffers above are only sized for slew. Setup repair on the placement
# estimates closes what they leave by sizing alone, keeping each gate's logic and pins
# for the equivalence proof, because buffers on the long crossbar nets take tracks in
# the table channels.
repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning

# Setup repair sizes some drivers down past their slew limit, so the electrical repair
# runs once more on what it left.
repair_design
buffer_bare_ports $PORT_BUFFER

# LEGAL PLACEMENT
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

set summary [open $reports/place_timing.txt w]
foreach clock {clk_core clk_tbl clk_mnt} {
  report_clock_slack $clock $summary
}
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# THRESHOLD MIX
set counts {RVT 0 LVT 0 SLVT 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    default { dict incr counts RVT }
  }
}
set mix [open $reports/place_vt.txt w]
dict for {flavor count} $counts {
  puts $mix [format "%-4s %6d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $mix
