# Global route, repair on its parasitics, antenna diodes and fill
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_global_route_rc {slow fast}

# SRAM read data into far registers goes through a buffer at the pin
source [file dirname [info script]]/sram_pins.tcl
puts "SRAM outputs buffered: [buffer_sram_outputs $sram_cell 100]"
detailed_placement

global_route_layers
pin_access
# The router's rip-up iterations stop after GLOBAL_ROUTE_ITERATIONS: on a delay-mapped netlist
# 50 of them left 13 GCells over capacity, and on another each took about a minute.
# A few GCells left over capacity are the detailed router's to settle, many are a placement to
# mend: each global route may end with up to GLOBAL_ROUTE_OVERFLOW of them, counted from its
# congestion report, and the stage stops beyond that. On the netlist of the delay-mapped
# synthesis 32 were left after 50 iterations, at the north mouths of canceller channel 2.
# The router writes its congestion report only where GCells stay over capacity, so a route that
# leaves none writes no file (the report was deleted ahead of it); a failed route stops the stage.
proc overflow_count {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
proc check_overflow {file report stage} {
  set count [overflow_count $file]
  puts $report "$stage: $count GCells over capacity[expr {[file exists $file] ? "" : " (no congestion report written)"}]"
  flush $report
  if {$count > $::env(GLOBAL_ROUTE_OVERFLOW)} {
    error "$stage left $count GCells over capacity, more than $::env(GLOBAL_ROUTE_OVERFLOW)"
  }
}
set report [open $build/global_route.rpt w]
file delete {*}[glob -nocomplain $build/global_route_congestion*.rpt]
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -congestion_report_file $build/global_route_congestion.rpt -verbose -allow_congestion
check_overflow $build/global_route_congestion.rpt $report "global route"
estimate_parasitics -global_routing
puts $report "routed: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Electrical, setup and hold repair against the routed wires, then legalization and a new global
# route, in rounds until the routes leave nothing to repair or GLOBAL_ROUTE_ROUNDS have run. The
# global router does not follow the repairs incrementally: with GCells left over capacity,
# each incremental update ran the maze router on the congested regions, and the first
# electrical repair on the delay-mapped netlist had not ended after 35 minutes. A full route
# takes about seven. The reroute of the repaired nets detours around what is then full: on run
# E it left 33 slew violations (a 316 um net routed over 1,300 um of Metal5 and Metal4 at
# 2.07 ns) that nothing repaired before detailed routing, so each round is judged on the new routes.
#
# Later rounds made things worse on both runs that had them: run F went -0.533, -0.899 and
# -0.794 ns, and the first run with the fitted layer figures -0.988, -1.062 and -1.459 ns, its
# third round with 20 sg13g2_buf_1 of setup repair in one chain on the tap update path. Those
# chains cannot be taken out here: remove_buffers, once global routes exist, ended in a
# segmentation fault in the global router's removeNet (a net that repair had made after the
# route), and bypassing the buffers by hand left the estimator in a state that the next
# repair_timing refused (EST-0104). So the stage runs GLOBAL_ROUTE_ROUNDS rounds (one by
# default), and the ECO stage takes the chains out before its own global route.
for {set round 1} {$round <= $::env(GLOBAL_ROUTE_ROUNDS)} {incr round} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -max_passes 5 -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  puts $report "round $round: hold cells where repair_timing left endpoints: [mend_hold $::env(HOLD_MARGIN)]"
  detailed_placement
  file delete $build/global_route_congestion_$round.rpt
  global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -congestion_report_file $build/global_route_congestion_$round.rpt -allow_congestion
  check_overflow $build/global_route_congestion_$round.rpt $report "global route $round"
  estimate_parasitics -global_routing
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set hold [sta::worst_slack -min]
  puts $report [format "round %d: worst slack %.3f ns, total %.2f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    $round [sta::worst_slack -max] [sta::total_negative_slack -max] $hold $slew $capacitance]
  flush $report
  if {$slew == 0 && $capacitance == 0 && $hold >= 0 && [sta::worst_slack -max] >= 0} break
}
puts $report "repaired: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Antenna diodes are left to the detailed-route stage, where the wires are known. Here, on run E,
# the global router's reroute after 200 diodes stopped on congestion (GRT-0232) where the routes
# before had none, and with the congestion allowed the detours it left put 0.47 pF on a leaf
# clock net, a clock gate 0.87 ns late, and took the slow corner from -0.765 to -1.601 ns
# and hold from -0.153 to -0.613 ns. The estimate of what the global routes break is kept.
check_antennas -report_file $build/global_route_antennas.rpt

# Fill cells go in before detailed routing. Decap cells stay out, because they break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $build/global_route.odb

# Functional mode as sign-off sees it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
puts $report "func: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
close $report
set report $build/global_route.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
