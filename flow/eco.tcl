# ECO on the routed database: repairs against the extracted parasitics, legalization of the new cells
# only, and every signal net routed again
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_constraints
read_spef $build/detail_route.spef
set block [ord::get_db_block]

proc summary {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [format "worst slack %.3f ns, total %.2f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew $capacitance]
}

set report [open $build/eco.rpt w]
puts $report "routed: [summary]"
flush $report
set needed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

if {$needed} {
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repairs against the extracted wires. Sign-off times the slow corner with 1.12 times the
  # extracted capacitance, so slew and capacitance keep a 20% margin and setup 0.15 ns.
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.15 -max_passes 5
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Only new and resized cells move in legalization. Every other cell is locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} { incr added }
  }
  puts $report "cells locked in legalization: [llength $locked], cells added: $added"

  # Every signal net is routed again on guides from a new global route. Keeping the routed wires
  # and rerouting only the touched nets made the detailed router start at 87,370 violations, as
  # good as a new route but from a worse start (runs/routed_base.rst).
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts $report "signal nets rerouted: $destroyed"
  flush $report
  global_route_layers
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt

  # Diodes on the global routes first, as in the global route stage: without them the new
  # route left 106 antenna violations, and repairing those after detailed routing aborted
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set_routing_layers -signal Metal2-Metal5
  detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1

  # The routed database is kept before the antenna pass below
  write_db $build/eco_routed.odb
}

# Diodes for antenna violations that routing left or the new wires made, and their nets rerouted
remove_fillers
set repaired [repair_antennas sg13g2_antennanp -ratio_margin 10]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$repaired} {
  set_routing_layers -signal Metal2-Metal5
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
puts $report "antenna repair: [expr {$repaired ? "diodes added" : "nothing to repair"}]"
check_antennas -report_file $build/eco_antennas.rpt
global_connect
close $report

write_db $build/eco.odb
write_def $build/eco.def
