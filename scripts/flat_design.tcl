# NETLISTS
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)] {
  if {![file exists $netlist]} {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design hpe_top

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "hpe_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {![llength $lanes]} {
  error "the top netlist has no instance of hpe_lane"
}

# PARASITICS
# The lane's parasitics are read once for each copy, under the copy's instance name.
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file exists $spef]} {
    error "missing parasitics $spef"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The top's constraints of one mode, with the port budgets taken against the built trees.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# UNANNOTATED DRIVERS
# A loaded net without parasitics would be timed as if it had no wire. Drivers of unloaded
# nets, such as an adder's unused carry, have nothing to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "no count of unannotated drivers in:\n$text"
}
set listed 0
set loaded {}
set section 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq ""}]
    continue
  }
  if {!$section || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr listed
  foreach net [get_nets -of_objects [get_pins $name]] {
    if {[llength [get_pins -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
}
if {![regexp {Found 0 partially unannotated} $text]} {
  error "some drivers have only part of their parasitics:\n$text"
}
if {$listed != $count} {
  error "read $listed of $count unannotated drivers"
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
}
puts "parasitics: every loaded driver annotated ($count unloaded drivers left out)"

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "flat design: [llength $lanes] lanes, corner $corner, mode $mode"
