# Detailed routing
source [file dirname [info script]]/common.tcl
read_db $build/global_route.odb
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# Detailed routing on Metal2 to Metal5; the global routes never use TopMetal1
set_routing_layers -signal Metal2-Metal5
detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
# A checkpoint before the antenna repair, whose second route can take as long again
write_db $build/detail_route_first.odb

# Diodes for what the detailed wires still break, and a second pass over those nets
remove_fillers
set repaired [repair_antennas sg13g2_antennanp -ratio_margin 10]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$repaired} {
  detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
    -verbose 1
}
check_antennas -report_file $build/detail_route_antennas.rpt
global_connect
write_db $build/detail_route.odb
