source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
link_design $DESIGN_NAME
read_sdc $SDC_FILE

# CELL AREA AFTER THE SCAN SWAP
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF$edge${size}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# The frozen outline. The margin is four rows, which also keeps the M6 straps clear of
# the edge pins.
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $LANE_DIE die_width die_height
set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set rows [expr {round($core_height / $row_height)}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $::env(TRACKS_TCL)
set_layout_rules

set summary [open $build_dir/reports/floorplan.txt w]
puts $summary [format "cells %d, flops %d, cell area with scan flops %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $summary

# PINS
# Ingress enters on the west edge. The east edge carries, from north to south, the egress
# that crosses the table column, the clocks and resets from the trunk taps, the lookup,
# tunnel, flood and configuration buses in the order of the channel logic, and the chains.
# The places are frozen with the outline, because the top's channels, fences and routes
# are built on them, and the pin placer moves them with every change of the netlist.
source [file join [file dirname [info script]] pins.tcl]

# Chains 16 to 19 came after the outline, and stand on the free tracks above the other
# chains' pins.
set added_scan_pins {
  scan_in[16]  M4 4.3320  scan_in[17]  M6 4.3680
  scan_in[18]  M4 4.4280  scan_in[19]  M6 4.4960
  scan_out[16] M4 4.5240  scan_out[17] M6 4.6240
  scan_out[18] M4 4.6200  scan_out[19] M6 4.7520
}
foreach {pin layer y} $added_scan_pins {
  if {$layer eq "M4"} {
    place_pin -pin_name $pin -layer M4 -location [list 169.0860 $y] -pin_size {0.084 0.024}
  } else {
    place_pin -pin_name $pin -layer M6 -location [list 169.0930 $y] -pin_size {0.070 0.032}
  }
}

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME

save_stage 1_floorplan
