set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# LIBRARIES
# The fakeram views are in ns, so they come after the cell libraries, whose first file
# sets the time unit.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so
# that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# The inner stages guide the equivalence check of the placed netlist (make lane-equiv).
synthesize -stages $reports/stages
write_netlist $netlist

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
