source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 8_cts
report_scenes repair_before

# TIMING REPAIR
# Setup first, then hold, each over both modes at both corners. Pins are not swapped, so
# every gate keeps its logic.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_hold $HOLD_MARGIN
repair_design

# STATIC NETS
# Both modes hold scan_mode constant, so the timer computes no slew on its net and
# repair_design leaves the buffers that carry it to the lanes as they are. Sign-off
# checks their slew (19 of the 22 pins over the limit on run top-18, up to 446 ps), so
# they are sized up here.
proc size_up_static_tree {port cell} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set sized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell [$inst getName] $cell
        incr sized
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
      }
    }
  }
  puts "static net $port: $sized buffers sized to $cell"
}
size_up_static_tree scan_mode $STATIC_NET_BUFFER
buffer_bare_ports $PORT_BUFFER
size_up_clock_leaves $CLOCK_PIN_SLEW $CTS_BUFFERS

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 9_repair

# REPORTS
estimate_parasitics -placement
report_scenes repair
report_design_area > $build_dir/reports/repair_area.txt
report_cell_usage > $build_dir/reports/repair_cells.txt
