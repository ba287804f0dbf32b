source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 10_detail_route $build_dir/10_detail_route.spef
report_scenes eco_before

# HOLD CELLS ON LATE PATHS
# A hold cell's delay grows about 2.4 times from FF to SS, an LVT buffer's about 2.0
# times. A port path that needs its hold delay at FF and has little setup room at SS
# closes only with the buffers, so hold cells on paths that miss setup become LVT
# buffers, and the repairs below use no hold cells.
set swapped 0
set late [find_timing_paths -path_delay max -scenes func_slow -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1]
foreach end $late {
  foreach point [get_property $end points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [string match HB* [get_property $inst ref_name]]} {
      replace_cell $inst $ECO_HOLD_BUFFER
      incr swapped
    }
  }
}
puts "hold cells swapped on late paths: $swapped"
set_dont_use [get_lib_cells */HB*]

# REPAIR ON EXTRACTED WIRES
# Only the ends that still miss are changed. New and resized cells are legalized, and
# only their nets are routed again.
# The hold margin is a hair under 0, which keeps the repair from padding ends that
# already meet. The misses it leaves are mended below.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin -0.1
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]

# LAST HOLD MISSES
# A cell on the path of an end that still misses hold moves to the next slower
# threshold of the same size (SLVT to LVT, LVT to RVT), which adds a few ps. Registers
# stay as they are. A swap is kept while the end's setup stays met, and the search
# stops once its hold is met.
proc end_slack {pin delay} {
  set worst 1e9
  foreach end [find_timing_paths -to $pin -path_delay $delay -group_path_count 4] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

set slower {_SL _L _L _R}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  foreach point [lreverse [get_property $end points]] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq "" || [end_slack $pin min] >= 0} {
      continue
    }
    if {[llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
      continue
    }
    while {[end_slack $pin min] < 0} {
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base vt]} {
        break
      }
      replace_cell $inst $base[string map $slower $vt]
      if {[end_slack $pin max] < 0} {
        replace_cell $inst $master
        break
      }
    }
  }
  puts [format "%s hold slack %.1f setup slack %.1f" [get_full_name $pin] [end_slack $pin min] [end_slack $pin max]]
}

detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

save_stage 11_eco
