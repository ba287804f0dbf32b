source [file join [file dirname [info script]] common.tcl]

# The placed top by default, or the stage that IR_STAGE names, such as the final one.
set stage 7_detail_place
if {[info exists ::env(IR_STAGE)]} {
  set stage $::env(IR_STAGE)
}
open_stage $stage
set block [ord::get_db_block]
set reports $build_dir/reports

# BUMPS
# Each bump feeds the M9 straps of its own net that lie under its pad. The list gives
# the bump centres and, for sign-off, one feed point on each of those straps.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(($width - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set rows [expr {int(($height - $BUMP_PAD) / $BUMP_PITCH) + 1}]
set x0 [expr {($width - ($columns - 1) * $BUMP_PITCH) / 2}]
set y0 [expr {($height - ($rows - 1) * $BUMP_PITCH) / 2}]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set listing [open $reports/bumps.txt w]
puts $listing "# net bump_x bump_y, then the M9 feed points under the pad"
set supply [dict create VDD 0.63 VSS 0.0]
foreach net {VDD VSS} {
  set sources($net) [open $build_dir/bumps_$net.src w]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x0 + $column * $BUMP_PITCH}]
    set y [expr {$y0 + $row * $BUMP_PITCH}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $sources($net) [format "%.3f, %.3f, %.1f, %.2f" $x $y $BUMP_PAD [dict get $supply $net]]
    set feeds [lsort -real -unique [lmap strap [dict get $straps $net] {
      expr {abs($strap - $x) < $BUMP_PAD / 2 ? $strap : [continue]}
    }]]
    puts $listing [format "%s %.3f %.3f  %s" $net $x $y [join [lmap feed $feeds {format "M9 %.3f %.3f" $feed $y}] ", "]]
  }
}
close $listing
foreach net {VDD VSS} {
  close $sources($net)
}

# DROP
# The kit's LEF gives M8 and M9 no resistance. They get the extraction rules' values,
# 0.36 ohm a square at their least width, like the layers below.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach lane [get_cells -filter "ref_name == $LANE_MASTER" *] {
  set_pdnsim_inst_power -inst [get_full_name $lane] -power [expr {$LANE_POWER_MW / 1000}]
}
dict for {master power} $RAM_POWER_MW {
  foreach ram [get_cells -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $ram] -power [expr {$power / 1000}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage [dict get $supply VDD]
set_pdnsim_net_voltage -net VSS -voltage [dict get $supply VSS]

report_power > $reports/ir_power.txt
foreach net {VDD VSS} {
  tee -file $reports/ir_$net.txt [list analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.src \
    -voltage_file $build_dir/ir_$net.csv]
}
