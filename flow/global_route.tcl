# Global route, repair on its parasitics, antenna diodes and fill
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# SRAM read data into far registers goes through a buffer at the pin
source [file dirname [info script]]/sram_pins.tcl
puts "SRAM outputs buffered: [buffer_sram_outputs $sram_cell 100]"
detailed_placement

global_route_layers
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $build/global_route.rpt w]
puts $report "routed: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Electrical, setup and hold repair against the routed wires, each followed by legalization
# and rerouting of the nets that moved
# The global router follows each change from its start, and buffer chains are left to
# repair_timing's own removal, since removing buffers by name here crashed the global router.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -max_passes 5 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_timing.rpt
estimate_parasitics -global_routing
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
