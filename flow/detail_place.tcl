# Legalization, setup repair on the legal placement, and legalization of the repairs
source [file dirname [info script]]/common.tcl
read_db $build/resize.odb
read_constraints

detailed_placement
estimate_parasitics -placement
set report [open $build/detail_place.rpt w]
puts $report "legalized: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns"

# Setup only: hold waits for the clock tree
repair_timing -setup -max_passes 5 -repair_tns 100
puts $report "chained buffers removed: [remove_buffer_chains]"
estimate_parasitics -placement
puts $report "repaired: worst slack [format %.3f [sta::worst_slack -max]] ns"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/detail_place.odb

# Functional mode as sign-off sees it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
puts $report "legalized again, func: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
close $report
set report $build/detail_place.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
