# ECO on the routed database: repairs against the extracted parasitics at each corner, new and
# resized cells legalized with every other cell locked, and only the nets that changed routed again
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_constraints
read_corner_spef $build/detail_route.spef {slow fast}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc summary {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [format "worst slack %.3f ns, total %.2f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew $capacitance]
}

# Pins of every net, with the master, place and orientation of each pin's cell
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
      lappend terms [$term getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set report [open $build/eco.rpt w]
puts $report "routed: [summary]"
flush $report
set needed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

if {$needed} {
  set before [net_pins $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers

  # The global router takes the routed wires as its starting state, with the layers and
  # adjustments of the global route stage, so that the guides of untouched nets stand
  global_route_layers
  global_route -start_incremental

  # The flow's corners now carry sign-off's parasitics, so the margins are small
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.03 -max_passes 5
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Only new and resized cells move in legalization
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

  # A net is routed again if any of its pins changed, or its cells' masters, places or orientations
  set after [net_pins $block]
  set touched {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $net
  }
  puts $report "nets routed again: [llength $touched]"
  puts $report "repaired: [summary]"
  flush $report
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

  # The global router leaves guides on every net, and the detailed router then routes every
  # net with guides again over the wires that stand (24,577 violations at 30% of its first
  # pass on run B). So only the nets without wires keep guides. Where a new route then meets a
  # standing wire (197 violations left on run B, most of them Metal2 shorts at new cells), the
  # nets of each violation lose their wires and get their guides back for another round.
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set saved {}
    foreach guide [$net getGuides] {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set guides [$net getName] $saved
  }
  set route {}
  foreach net $touched {
    lappend route [$net getName]
  }
  global_connect
  set_routing_layers -signal Metal2-Metal5
  for {set round 1} {$round <= 4 && [llength $route] > 0} {incr round} {
    set keep [dict create]
    foreach name $route {
      dict set keep $name 1
    }
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net clearGuides
      if {![dict exists $keep [$net getName]]} continue
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      foreach item [dict get $guides [$net getName]] {
        lassign $item layer via box congested
        odb::dbGuide_create $net $layer $via $box $congested
      }
    }
    puts $report "route round $round: [llength $route] nets"
    flush $report
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 10 -verbose 1
    remove_fillers

    # The nets of every violation left
    set route {}
    set file [open $build/eco_drc.rpt]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach item [regexp -all -inline {net:\S+} $line] {
        set name [string range $item 4 end]
        if {[dict exists $guides $name] && $name ni $route} {
          lappend route $name
        }
      }
    }
    close $file
    puts $report "route round $round: violations left on [llength $route] nets"
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
}

# Diodes for antenna violations that routing left or the new wires made, and their nets rerouted
remove_fillers
set_routing_layers -signal Metal2-Metal5
set repaired [repair_antennas sg13g2_antennanp -ratio_margin 10]
filler_placement $fill_cells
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
