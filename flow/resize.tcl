# Port buffers, electrical repair at both corners and setup repair
source [file dirname [info script]]/common.tcl
read_db $build/global_place.odb
read_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs

# Gain-based buffering goes first. Without it, repair_design builds its fanout trees of
# single-drive buffers, which cost about 4 ns on the worst path of the base netlist.
repair_design -buffer_gain 4.0

# Setup only: hold waits for the clock tree
repair_timing -setup -max_passes 5
global_connect

report_worst_slack -max > $build/resize.rpt
report_tns -max >> $build/resize.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/resize.rpt
report_design_area >> $build/resize.rpt

write_db $build/resize.odb
