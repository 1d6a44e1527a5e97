# Antenna stage: diodes where the ECO stage's wires break the antenna rule, and the nets that they
# change routed again, up to five passes, in a session that has not run the global router.
#
# The ECO stage's database keeps, for every net, the guides that its wires were made from. The
# global router's antenna repair puts each diode in, gives the nets that it changes new guides
# and removes their wires; the detailed router then routes those nets and leaves every other
# net's wires as they are. Run in the same session as the ECO's incremental global route, the
# repair also removed the wires of nets that the incremental route had changed earlier in that
# session and left them without guides, so that no route made them again; a fresh session starts
# the repair with none of that state.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set report [open $build/antenna.rpt w]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr count }
  }
  return $count
}

# The nets without wires that the ECO stage left, none where it passed its own check
set open_nets [unwired_nets]
puts $report "ECO stage's database: [diode_count] diodes, [llength $open_nets] nets without wires"
flush $report

set_routing_layers -signal Metal2-Metal5
for {set pass 1} {$pass <= 5} {incr pass} {
  remove_fillers
  set diodes [diode_count]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  # The repair's return value does not tell whether it added a diode (run V's passes 4 and 5 read
  # as such with nothing repaired), so the diodes are counted
  set added [expr {[diode_count] - $diodes}]
  filler_placement $fill_cells
  if {$added == 0} {
    puts $report "antenna pass $pass: nothing to repair"
    flush $report
    break
  }
  puts $report "antenna pass $pass: $added diodes added, [llength [unwired_nets]] nets without wires before the route"
  flush $report
  global_connect
  detailed_route -output_drc $build/antenna_drc.rpt -verbose 1
  set left 0
  set handle [open $build/antenna_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} { incr left }
  }
  close $handle
  puts $report "antenna pass $pass: $left violations left"
  flush $report
}
set antenna_nets [check_antennas -report_file $build/antenna_check.rpt]
puts $report "nets over the antenna ratio: $antenna_nets"
global_connect
# No net may be left without a wire: such a database is written aside, and the stage fails
set open_nets [unwired_nets]
puts $report "nets without wires: [llength $open_nets]"
close $report
if {[llength $open_nets] > 0} {
  write_db $build/antenna_open.odb
  error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}

write_db $build/antenna.odb
write_def $build/antenna.def
