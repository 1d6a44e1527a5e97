# Detailed placement, and the functional timing at the slow corner
source [file dirname [info script]]/common.tcl
read_db $build/resize.odb
read_constraints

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
set report $build/detail_place.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
