# ECO stage, full form, second session: detailed routing of the repaired placement from the global
# routes that flow/eco.tcl wrote, and the stage's database. It runs as the detailed-route stage
# does, in a session that has not run the global router.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
read_db $build/eco_global.odb
if {![grt::have_routes]} {
  error "eco_global.odb holds no global routes"
}
set report [open $build/eco.rpt a]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc drc_count {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} { incr count }
  }
  close $handle
  return $count
}

set_routing_layers -signal Metal2-Metal5
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
puts $report "full reroute: [drc_count $build/eco_drc.rpt] violations left"
flush $report

global_connect
# No net may be left without a wire: such a database is written aside, and the stage fails
set open_nets [unwired_nets]
puts $report "nets without wires: [llength $open_nets]"
close $report
if {[llength $open_nets] > 0} {
  write_db $build/eco_open.odb
  error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}

# Every net keeps the guides of this route, from which the antenna stage (flow/antenna.tcl)
# routes the nets that its diodes change
write_db $build/eco.odb
write_def $build/eco.def
