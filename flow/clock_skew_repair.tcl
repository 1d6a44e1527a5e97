# Clock skew stage, second session: the design with the clock steps of flow/clock_skew.tcl, routed
# and repaired as the global route stage routes and repairs (flow/global_route.tcl): a full global
# route, then, where it leaves anything to repair, one round of electrical, setup and hold repair,
# legalization and a full global route again. In the session that made the steps, every repair
# after them stopped with EST-0104.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/clock_skew_procs.tcl
read_db $build/clock_skew_steps.odb
set ::clock_tree_built 1
read_constraints
set_global_route_rc {slow fast}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set report [open $build/clock_skew.rpt a]

global_route_layers
pin_access
full_global_route "global route after the steps" clock_skew_congestion_1.rpt
estimate_parasitics -global_routing
note "global route after the steps: [summary]"

# The round of the global route stage, which hold needs after the capture clocks have moved
if {[sta::worst_slack -min] < 0 || [sta::worst_slack -max] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -max_passes 5 -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  note "hold cells where repair_timing left endpoints: [mend_hold $::env(HOLD_MARGIN)]"
  detailed_placement
  full_global_route "global route after repair" clock_skew_congestion_2.rpt
  estimate_parasitics -global_routing
  note "global route after repair: [summary]"
}
check_antennas -report_file $build/clock_skew_antennas.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/clock_skew.odb

# Functional mode as sign-off sees it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
note "func: [summary]"
close $report
set report $build/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
