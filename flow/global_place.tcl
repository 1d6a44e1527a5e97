# Global placement
source [file dirname [info script]]/common.tcl
read_db $build/ties.odb
read_constraints

# Nothing unconstrained reaches placement
if {![check_setup -verbose -unconstrained_endpoints > $build/global_place.check_setup.rpt]} {
  error "check_setup finds problems, listed in global_place.check_setup.rpt"
}

# Timing-driven repairs are only trial weights here, so the netlist keeps its synthesized size
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $build/global_place.rpt
report_tns -max >> $build/global_place.rpt
report_design_area >> $build/global_place.rpt

write_db $build/global_place.odb
