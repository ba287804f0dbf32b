# ROUTE CHECK
# The global route may leave a few gcell edges one track short, which the detailed route
# takes up. More than ROUTE_SHORT_LIMIT such edges stops the stage.
proc checked_global_route {report args} {
  file delete $report
  global_route -allow_congestion -congestion_report_file $report {*}$args
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  puts "global route: $count gcell edges short, at most $::ROUTE_SHORT_LIMIT allowed"
  if {$count > $::ROUTE_SHORT_LIMIT} {
    error "global route: $count gcell edges short, over $::ROUTE_SHORT_LIMIT"
  }
}
