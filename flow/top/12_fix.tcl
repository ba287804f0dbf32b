source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trim.tcl]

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
  # SCAN INPUTS OF THE LANES
  # The lanes' timing views give their scan inputs a hold arc and no setup arc, so no
  # repair times the shift paths from the scan_in ports into the lanes. On run top-39 two
  # of them carried 37 and 41 slow buffers, 3.3 ns at SS, and missed the shift period by
  # 1.7 ns in flat timing. In a chain over the budget every hold cell becomes a plain
  # buffer, and the hold repair below adds back only what hold needs.
  proc scan_input_chain {lane_pin} {
    set block [ord::get_db_block]
    set buffers {}
    set net [[$block findITerm $lane_pin] getNet]
    while {![llength [$net getBTerms]]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        error "scan input $lane_pin: no single-fanout chain back to a port"
      }
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "scan input $lane_pin: [$inst getName] is no buffer"
      }
      lappend buffers $inst
      set net [[lindex $inputs 0] getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $buffers]
  }

  proc scan_input_delays {} {
    set_mode shift_slow
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "hpe_lane"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set lane_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![string match */scan_in* $lane_pin]} {
          continue
        }
        lassign [scan_input_chain $lane_pin] port buffers
        set delay [expr {([get_property [get_pins $lane_pin] arrival_max] \
                          - [get_property [get_ports $port] arrival_max])}]
        dict set delays $lane_pin [list $port $delay $buffers]
      }
    }
    set_mode func_slow
    return $delays
  }

  set scan_swaps 0
  dict for {lane_pin chain} [scan_input_delays] {
    lassign $chain port delay buffers
    if {$delay <= $FIX_SCAN_INPUT_BUDGET} {
      continue
    }
    puts [format "scan input %s from %s: %.1f ps through %d cells" $lane_pin $port $delay [llength $buffers]]
    foreach inst $buffers {
      if {[string match HB* [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $FIX_SCAN_BUFFER
        incr scan_swaps
      }
    }
  }
  puts "scan inputs: $scan_swaps hold cells made plain buffers"
  dict for {lane_pin chain} [scan_input_delays] {
    if {[lindex $chain 1] > $FIX_SCAN_INPUT_BUDGET} {
      puts [format "scan input %s still %.1f ps before the hold repair" $lane_pin [lindex $chain 1]]
    }
  }

  repair_timing -setup -setup_margin $FIX_SETUP_MARGIN -skip_pin_swap
  # No early margin at the ports here: with it, the repair put 540 hold buffers on the
  # lanes' ingress paths that the ECO had trimmed, and 49 of them missed setup at SS
  # by up to 13.1 ps in sign-off (run top-38).
  repair_timing -hold -hold_margin $FIX_HOLD_MARGIN
  # The hold repair puts cells back on ingress paths that the ECO trimmed, and sign-off
  # reads those paths' setup about 13 ps worse than the flow (run top-41), so they are
  # trimmed again, to a higher target.
  trim_port_hold $FIX_TRIM_TARGET $TRIM_HOLD_MARGIN

  # READY INPUTS OF THE LANES
  # Sign-off launches the ready ports from their reference register about 9 ps later
  # against the lane's clock than the flow does, and on run top-45 read hold at the
  # tx_tready pins of lanes 4, 2 and 6 at -1.4, -0.6 and -0.4 ps at FF, where the flow
  # read +8.5 ps and more. Such a pin gets a delay cell beside it, where the cell drives
  # no long wire (beside the driver it cost 130 ps of setup at SS).
  set_mode func_fast
  set block [ord::get_db_block]
  foreach pin [get_pins u_lane*/tx_tready] {
    if {[get_property $pin slack_min] >= $FIX_READY_HOLD} {
      continue
    }
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    insert_buffer -buffer_cell $FIX_READY_BUFFER -load_pins $pin -location $location \
      -buffer_name ready_hold -net_name ready_hold
    puts "ready hold: delay cell ahead of [get_full_name $pin] at $location"
  }
  set_mode func_slow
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
  set scan_worst 0
  dict for {lane_pin chain} [scan_input_delays] {
    set scan_worst [expr {max($scan_worst, [lindex $chain 1])}]
  }
  puts [format "scan inputs: longest chain %.1f ps at SS (budget %s ps)" $scan_worst $FIX_SCAN_INPUT_BUDGET]
  if {$scan_worst > $FIX_SCAN_INPUT_BUDGET} {
    error "a scan input chain is over its budget after the repair"
  }
}
