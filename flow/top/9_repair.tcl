source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 8_cts
report_scenes repair_before

# GENERATOR HOLD
# The generator's registers at the leaves load from the dividers, which are clocked at the
# root about 470 ps earlier at SS. Left to the hold repair, that delay went behind
# mnt_phase's enable mux, where the register's own loop through the mux took it too and
# missed setup by 87 ps (run top-27). The mux inputs from the dividers get a delay chain
# here instead, and the hold repair adds what is still missing.
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set block [ord::get_db_block]
foreach register [$block getInsts] {
  set name [$register getName]
  if {![string match SDF* [[$register getMaster] getName]] || ![string match u_clock_gen.* $name] \
    || [string match *divider* $name]} {
    continue
  }
  set mux [driver_through_buffers [[$register findITerm D] getNet]]
  foreach input [$mux getITerms] {
    if {![$input isInputSignal] || [set source [driver_through_buffers [$input getNet]]] eq "" \
      || ![string match u_clock_gen.*divider* [$source getName]]} {
      continue
    }
    set pin [$mux getName]/[[$input getMTerm] getName]
    for {set index 0} {$index < $GENERATOR_HOLD_CELLS} {incr index} {
      set buffer [insert_buffer -buffer_cell $GENERATOR_HOLD_CELL -load_pins [get_pins $pin] \
        -buffer_name generator_hold -net_name generator_hold]
      set pin [get_full_name $buffer]/A
    }
    puts "generator hold: $GENERATOR_HOLD_CELLS cells ahead of [$mux getName]/[[$input getMTerm] getName] from [$source getName]"
  }
}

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
