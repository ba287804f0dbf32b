source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trim.tcl]

file delete $build_dir/12_eco.spef

# SLEW ON THE ROUTES
# The drivers of nets over the slew limit on the extracted wires, most of them routed
# around the table column, take the next larger cell of their own function. The electrical
# repair is left out here, since it buffers thousands of long nets for no limit.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew report: [llength $pins] pins read, [sta::max_slew_violation_count] violations counted"
  }
  return $pins
}

proc size_up_slew_drivers {} {
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] ni $drivers} {
          lappend drivers [get_full_name $cell]
        }
      }
    }
    puts "slew round $round: [llength $drivers] drivers"
    if {![llength $drivers]} {
      return
    }
    foreach name $drivers {
      set master [get_lib_cells -of_objects [get_cells $name]]
      set area [get_property $master area]
      set flavor [regsub {.*_} [get_name $master] {}]
      set best ""
      foreach candidate [sta::find_equiv_cells $master] {
        set candidate_area [get_property $candidate area]
        if {$candidate_area <= $area || [regsub {.*_} [get_name $candidate] {}] ne $flavor} {
          continue
        }
        if {$best eq "" || $candidate_area < [get_property $best area]} {
          set best $candidate
        }
      }
      if {$best eq ""} {
        puts "slew: no larger cell for $name ([get_name $master])"
        continue
      }
      puts "slew: $name [get_name $master] -> [get_name $best]"
      replace_cell [get_cells $name] [get_name $best]
    }
  }
  # A long wire keeps its slew whatever drives it, so a pin still over the limit gets a
  # buffer midway between its driver and itself.
  foreach pin [slew_violators] {
    set load [get_pins $pin]
    if {[get_property $load direction] eq "output"} {
      # A driver over the limit with no larger cell gets a buffer beside it for all its loads.
      set loads [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == input"]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
      set location [list [ord::dbu_to_microns [[$inst getBBox] xCenter]] [ord::dbu_to_microns [[$inst getBBox] yCenter]]]
      insert_buffer -buffer_cell $::SLEW_BUFFER -load_pins $loads -location $location \
        -buffer_name slew_buffer -net_name slew_buffer
      puts "slew: buffer at $location behind $pin"
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "slew: $pin has no single driver, left as it is"
      continue
    }
    set ends {}
    foreach end [list $driver $load] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
      lappend ends [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
    }
    lassign $ends x1 y1 x2 y2
    set location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
    insert_buffer -buffer_cell $::SLEW_BUFFER -load_pins $load -location $location \
      -buffer_name slew_buffer -net_name slew_buffer
    puts "slew: buffer at $location ahead of $pin"
  }
  if {[llength [slew_violators]]} {
    puts "slew: [llength [slew_violators]] pins still over the limit"
  }
}

# CLOCK PINS FAR ALONG A LEAF
# A clock pin still over the limit behind the largest leaf buffer sits far along the leaf's
# wire: on run top-31 u_reset_gen.lane_rst_tbl_n[0] had 70.7 ps at SS, 24 um from a
# BUFx24 whose nearer pins had 33 to 45 ps. Such a pin gets a small clock buffer of its own
# beside it, ahead of the hold repair, which then sees the later clock.
proc split_slow_clock_pins {limit buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    # The dividers are fixed cells of the tree's root and keep their clock pins as they are.
    if {[$inst isDoNotTouch]} {
      puts [format "clock split: %s at %.1f ps left as it is" [get_full_name $pin] [get_property $pin slew_max]]
      continue
    }
    set location [list [ord::dbu_to_microns [[$inst getBBox] xCenter]] [ord::dbu_to_microns [[$inst getBBox] yCenter]]]
    puts [format "clock split: %s at %.1f ps gets %s at %s" [get_full_name $pin] \
      [get_property $pin slew_max] $buffer $location]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
      -buffer_name clk_split -net_name clk_split
    incr count
  }
  puts "clock split: $count pins"
}

# New and resized cells are legalized, and only their nets are routed again.
proc route_changes {} {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_calls $::build_dir/reports/eco_drc.rpt $::ECO_ROUTE_ITERATIONS
  save_stage 12_eco
}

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
  # Only the ends that still miss are changed.
  # As at the global route, the electrical repair stays out, since it buffers long nets
  # over the lanes and SRAMs for coupling that no limit asks for.
  global_route -start_incremental
  size_up_clock_leaves $CLOCK_PIN_SLEW $CTS_BUFFERS
  split_slow_clock_pins $CLOCK_PIN_SLEW $CLOCK_SPLIT_BUFFER
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_hold 0
  buffer_bare_ports $PORT_BUFFER
  size_up_slew_drivers
  size_up_clock_leaves $CLOCK_PIN_SLEW $CTS_BUFFERS
  route_changes

  # HOLD TRIM ON THE NEW WIRES
  # The trim needs the wires of the round above: the hold repair pads every end that it
  # finds narrow for coupling and variation, and would put the cells back, and on nets
  # without wires the hold slack read about 6 ps short at the lanes' pins. A second round
  # sees the wires of the first.
  # As after the detailed route, a layout with shorts is refused and goes on to fill and
  # GDS with its faults in the route report.
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "extraction refused: $message"
  } else {
    write_spef $build_dir/12_eco.spef
    for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
      read_spef $build_dir/12_eco.spef
      report_scenes eco_trim_$round
      global_route -start_incremental
      trim_port_hold $TRIM_SETUP_TARGET $TRIM_HOLD_MARGIN
      route_changes
      if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        puts "extraction refused: $message"
        file delete $build_dir/12_eco.spef
        break
      }
      write_spef $build_dir/12_eco.spef
    }
  }
}
