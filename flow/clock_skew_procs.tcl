# Procedures of the clock skew stage's sessions (flow/clock_skew.tcl, flow/clock_skew_repair.tcl).
# Each session opens the stage's report as $report first.

proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "clock_skew: $text"
}

# A full global route with the global route stage's iterations, held to its overflow bound
proc full_global_route {name file} {
  global build report
  file delete $build/$file
  global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
    -congestion_report_file $build/$file -allow_congestion
  set overflow 0
  if {[file exists $build/$file]} {
    set handle [open $build/$file]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  note "$name: $overflow GCells over capacity"
  if {$overflow > $::env(GLOBAL_ROUTE_OVERFLOW)} {
    error "$name left $overflow GCells over capacity, more than $::env(GLOBAL_ROUTE_OVERFLOW)"
  }
}
