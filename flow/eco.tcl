# ECO on the routed database: repairs against extracted parasitics, and new wires only for the nets they touch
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

# Each net's pins and their places, to find the nets that the repairs touch
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set report [open $build/eco.rpt w]
puts $report "routed: [summary]"
flush $report
set needed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

if {$needed} {
  set before [net_shapes $block]
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route_layers
  global_route -start_incremental
  repair_design
  repair_timing -setup -max_passes 3
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Only new and resized cells move in legalization. Every other cell is locked, so that its
  # wires stay valid; moved neighbours would otherwise need their nets rerouted as well.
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
  puts $report "cells locked in legalization: [llength $locked]"
  set after [net_shapes $block]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts $report "nets touched: $touched"
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set_routing_layers -signal Metal2-Metal5
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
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
