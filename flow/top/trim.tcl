# PORT HOLD TRIM
# Hold repair before the route pads the lanes' input pins against estimated clock
# arrivals. On run top-31 the lanes' clock pins came 22 ps later at FF once routed than at
# the placement estimate, and the global route's hold repair had added two more delay
# cells to the ingress paths, which therefore carried 28 to 41 ps of hold slack at FF and
# missed setup at SS. At each lane input pin short of TRIM_SETUP_TARGET, the hold cells on
# its path are shrunk one step along TRIM_STEPS, or taken out, one at a time, as long as
# the pin keeps TRIM_HOLD_MARGIN of hold slack in every scene. A shrink that leaves less
# is undone.
proc hold_cells_ahead_of {pin} {
  set cells {}
  set current $pin
  while {1} {
    set net [get_nets -of_objects $current]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    # Delay cells and the hold repair's buffers that serve this path alone, on either side
    # of the port's own buffer, which stays. Each goes with the pin that it drives.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && ![string match input* $name] && \
        ([string match hold* $name] || [string match HB* $master])} {
      lappend cells [list $name [get_full_name $current]]
    }
    set current [get_pins $name/A]
  }
  return $cells
}

proc trim_step {master} {
  set flavor [regsub {^.*_ASAP7_75t_} $master {}]
  set base [regsub {_ASAP7_75t_.*$} $master {}]
  set index [lsearch -exact $::TRIM_STEPS $base]
  if {$index < 0 || $index == [llength $::TRIM_STEPS] - 1} {
    return ""
  }
  return [lindex $::TRIM_STEPS [expr {$index + 1}]]_ASAP7_75t_$flavor
}

proc trim_port_hold {target margin} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $target && [llength [hold_cells_ahead_of $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  set removed 0
  set shrunk 0
  foreach name $pins {
    set pin [get_pins $name]
    set before [get_property $pin slack_max]
    set steps 0
    while {[get_property $pin slack_max] < $target && $steps < 8} {
      incr steps
      set hold [get_property $pin slack_min]
      set done 0
      # Take out the cell whose delay at the fast corner, wire to the next pin and slower edge
      # included, leaves the margin, the largest first.
      set best ""
      set best_delay 0.0
      foreach entry [hold_cells_ahead_of $pin] {
        lassign $entry cell load
        set fast 0.0
        foreach edge {rise fall} {
          set delay [expr {[get_property [get_pins $load] arrival_min_$edge] \
            - [get_property [get_pins $cell/A] arrival_min_$edge]}]
          set fast [expr {max($fast, $delay)}]
        }
        if {$hold - $fast >= $margin && $fast > $best_delay} {
          set best $cell
          set best_delay $fast
        }
      }
      if {$best ne ""} {
        remove_buffers [get_cells $best]
        incr removed
        set done 1
      } else {
        # Else shrink one cell a step, and undo it if hold falls under the margin.
        foreach entry [hold_cells_ahead_of $pin] {
          set cell [lindex $entry 0]
          set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
          set next [trim_step $master]
          if {$next eq ""} {
            continue
          }
          replace_cell [get_cells $cell] $next
          if {[get_property $pin slack_min] >= $margin} {
            incr shrunk
            set done 1
            break
          }
          replace_cell [get_cells $cell] $master
        }
      }
      if {!$done} {
        break
      }
    }
    puts [format "hold trim: %s setup %.1f -> %.1f ps, hold %.1f ps" $name $before \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  puts "hold trim: [llength $pins] pins, $removed cells taken out, $shrunk shrunk"
}
