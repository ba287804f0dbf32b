# DESIGN
# PORT_DESIGN is flat (both netlists with their parasitics, as flat_design.tcl reads them) or
# model (the top's timing model alone, in a wrapper that has the top's ports).
set design $::env(PORT_DESIGN)
set clock_port clk_core
set period 941.2

if {$design eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]

  # The model carries no clock uncertainty, which the chip sets on its own clock.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
} elseif {$design eq "model"} {
  read_liberty $::env(PORT_MODEL)

  # The wrapper takes its ports from the top's netlist.
  set declarations {}
  set names {}
  set netlist [open $::env(FLAT_TOP_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $netlist
  if {![llength $names]} {
    error "no ports in $::env(FLAT_TOP_NETLIST)"
  }
  set wrapper [file join $::env(PORT_WORK) hpe_top_model.v]
  set file [open $wrapper w]
  puts $file "module hpe_top_model ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $file "  hpe_top u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design hpe_top_model

  # Clocks, modes, loads and the 5% OCV as in the top's constraints. The model's checks
  # hold the derates already, and its delays take them here as they would at the chip.
  create_clock -name clk_core -period $period [get_ports $clock_port]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
  set_load 5 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The model leaves out exceptions with -to, so the chip must set the scan ports' own.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
} else {
  error "PORT_DESIGN is $design, not flat or model"
}

# PORT DELAYS
# Every data port at 0 ps against the clock at its port, in both designs, so that each
# slack shows the block's own share of the period.
set clock_ports [get_ports [list $clock_port scan_clk]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {$design eq "flat"} {
  unset_input_delay $inputs
  unset_output_delay $outputs
}
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core $outputs

# SLACK BY PORT
# One line a port: name, setup and hold slack in ps, or - where no path is timed.
proc slack_ps {port delay} {
  set value [get_property $port slack_$delay]
  if {$value eq "INF"} {
    return -
  }
  if {![string is double -strict $value]} {
    error "slack of [get_full_name $port] reads $value"
  }
  return [format %.1f $value]
}

set file [open $::env(PORT_TIMING) w]
foreach port [concat $inputs $outputs] {
  puts $file [format "%s %s %s" [get_full_name $port] [slack_ps $port max] [slack_ps $port min]]
}
close $file
puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs of the $design design"
