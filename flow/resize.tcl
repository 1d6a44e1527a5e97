# Port buffers and electrical repair at both corners
source [file dirname [info script]]/common.tcl
read_db $build/scan.odb
read_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs

# Gain-based buffering goes first. Without it, repair_design builds its fanout trees of
# single-drive buffers, which cost about 4 ns on the worst path of the base netlist.
# The margins repair slew and capacitance 20% below the limits, which leaves room for the
# wires that routing adds over the placement estimate.
repair_design -buffer_gain 4.0 -slew_margin 20 -cap_margin 20
global_connect

set report $build/resize.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db $build/resize.odb
