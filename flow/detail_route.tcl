# Detailed routing
#
# One pass, with no antenna diodes. The ECO stage places them for the wires that it keeps: where
# timing or the electrical limits need a repair it routes every net again from a fresh global
# route, removes the diodes of the old wires and runs its own antenna passes, and where nothing
# needs a repair it runs those passes on this stage's wires (flow/eco.tcl). An antenna pass here
# was routed and then thrown away by every ECO that repaired (runs I, P and R), and on run V its
# second detailed route ran for over 40 minutes on one thread before it was stopped.
source [file dirname [info script]]/common.tcl
# From the global route stage, or from the clock skew stage after it (ROUTE_FROM)
set source [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "global_route"}]
read_db $build/$source.odb
if {![grt::have_routes]} {
  error "$source.odb holds no global routes"
}

# Detailed routing on Metal2 to Metal5; the global routes never use TopMetal1
set_routing_layers -signal Metal2-Metal5
detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
write_db $build/detail_route.odb

# What the wires break before any diode, for the record
check_antennas -report_file $build/detail_route_antennas.rpt
