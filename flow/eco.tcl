# ECO on the routed database: repairs against the extracted parasitics at each corner, new and
# resized cells legalized with every other cell locked, and only the nets that changed routed again
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
set flow_dir [file dirname [info script]]
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_constraints
read_corner_spef $build/detail_route.spef {slow fast}
set block [ord::get_db_block]

source $flow_dir/eco_procs.tcl
source $flow_dir/eco_common.tcl
set routed_guides [saved_guides $block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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

  # In the incremental form the global router takes the routed wires as its starting state, with
  # the layers and adjustments of the global route stage, so that the guides of untouched nets
  # stand. The full form routes the repaired placement again from a fresh global route below.
  set incremental [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"}]
  global_route_layers
  if {$incremental} {
    global_route -start_incremental
  } else {
    # The antenna diodes belong to the old wires, and the antenna stage places them again
    # for the new ones. Left in, each counts as a load: on run F's routed database 17 nets read
    # over the fanout limit of 8 only by their diodes, and repair_design split them with
    # sg13g2_buf_1 cells that drove 0.34 and 0.41 pF once routed (-1.72 ns).
    set diodes 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
    puts $report "antenna diodes of the old wires removed: $diodes"
    flush $report
  }

  # The flow's corners now carry sign-off's parasitics, so the margins are small
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5
  # Every net is routed again in the full form, which moves routed slack by about 0.1 ns either way.
  # In the incremental form pins are not swapped: on run AA's routed database the three pin swaps
  # of setup repair stopped the session with GRT-0703 (no segment connects to the pin position)
  # inside the global router's incremental mode; without them the same repair resized ten cells.
  if {$incremental} {
    repair_timing -setup -setup_margin 0.1 -max_passes 5 -skip_pin_swap
  } else {
    repair_timing -setup -setup_margin 0.1 -max_passes 5
  }
  # Before any global route of this session, where remove_buffers is safe. In the incremental form
  # the global router's incremental mode has started, and remove_buffers in that mode stopped an
  # incremental ECO session (GRT-0703, flow/eco_incremental.tcl), so the chains stay.
  if {$incremental} {
    puts $report "chained buffers removed: none (incremental form)"
  } else {
    puts $report "chained buffers removed: [remove_buffer_chains]"
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # Setup and hold repair left 35 slew violations on run C, so a last electrical pass follows
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5
  # In the incremental form the routed wires stay, and a buffer that repair put on an extracted
  # net drives the part of that wire it sees without parasitics (run Y: sg13g2_buf_1 on 700 to
  # 1,000 um); such buffers are sized to their span, as in the incremental ECO
  if {$incremental} {
    puts $report "new buffers sized to their span: [size_new_buffers $masters]"
  }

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
  # Where a resized cell finds no room among locked neighbours (a register in the spine on run E),
  # every cell may move; the full reroute below takes the moved cells' nets along
  if {[catch {detailed_placement} message]} {
    puts $report "legalization with unchanged cells locked failed: $message"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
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
  set touched_names [dict create]
  foreach net $touched {
    dict set touched_names [$net getName] 1
  }
  puts $report "nets routed again: [llength $touched]"
  puts $report "repaired: [summary]"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco.rpt
  set report [open $build/eco.rpt a]
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    # Nets without wires once the incremental mode has ended are routed too (the incremental
    # ECO's first route round on run Z left 134 unchanged nets without wires)
    set unwired 0
    foreach name [unwired_nets] {
      if {![dict exists $touched_names $name]} {
        set net [$block findNet $name]
        lappend touched $net
        dict set touched_names $name 1
        incr unwired
      }
    }
    puts $report "nets without wires after the incremental global route: $unwired"
  }

  # The global router replaces the guides of every net, and the detailed router then routes
  # again every net whose wires no longer follow its guides (87,370 violations after its first
  # pass on run B). Given back the guides that their wires were made from, untouched nets are
  # still all routed again in the router's first pass (16,603 violations after 60% of it).
  # So only the nets to be routed keep guides: the touched nets with the new guides, and the
  # nets of the cells within 2 um of a new or changed cell with their old ones, since pin access
  # there needs room on Metal2 (without them 194 violations at new cells stayed). Where
  # violations are left, the nets of the cells around each are routed again in another round.
  bucket_cells $block
  set dbu [$block getDbUnitsPerMicron]
  set new_guides [saved_guides $block]
  bucket_guides [list $routed_guides $new_guides]
  set route [dict create]
  foreach net $touched {
    dict set route [$net getName] new
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    foreach name [nets_near [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {2 * $dbu}]] {
      if {![dict exists $route $name]} { dict set route $name old }
    }
    # And the nets whose guides cross it, whose wires may pass over its pins, as the incremental
    # ECO routes them (run AA's round without them: 31 shorts left after ten iterations)
    foreach name [nets_over [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {![dict exists $route $name] && [dict exists $routed_guides $name] && [$block findNet $name] ne "NULL"} {
        dict set route $name old
      }
    }
  }
  global_connect
  set_routing_layers -signal Metal2-Metal5
  # Run D's rounds stopped at 64 to 86 violations, each round at its sixth iteration, and more
  # rounds with more nets around the violations did not clear them (64, 67, 71, 75). With the
  # router's own schedule the first round still stood at 61 after its tenth iteration, the
  # eleventh taking over five minutes. So one round of up to ECO_INCREMENTAL_ITERATIONS iterations
  # is tried, and where it leaves violations every net is routed again below. It runs only with
  # ECO_ROUTE=incremental (the base; on run AA ten iterations went 3,167, 793, 603 and down to 31).
  set violations [expr {$incremental ? 0 : -1}]
  set wire_guides [dict create]
  for {set round 1} {$incremental && $round <= 1 && [dict size $route] > 0} {incr round} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net clearGuides
      set name [$net getName]
      if {![dict exists $route $name]} continue
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set items {}
      if {[dict get $route $name] eq "old" && [dict exists $routed_guides $name]} {
        set items [dict get $routed_guides $name]
      }
      if {[llength $items] == 0 && [dict exists $new_guides $name]} {
        set items [dict get $new_guides $name]
      }
      foreach item $items {
        lassign $item layer via box congested
        odb::dbGuide_create $net $layer $via $box $congested
      }
      dict set wire_guides $name $items
    }
    puts $report "route round $round: [dict size $route] nets"
    flush $report
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $::env(ECO_INCREMENTAL_ITERATIONS) -verbose 1
    remove_fillers

    # The nets of every violation left, and those of the cells around it
    bucket_cells $block
    set left [dict create]
    set violations 0
    set file [open $build/eco_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        incr violations
        foreach item [regexp -all -inline {net:\S+} $line] {
          set name [string range $item 4 end]
          if {![dict exists $left $name]} { dict set left $name [expr {[dict exists $touched_names $name] ? "new" : "old"}] }
        }
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> xl yl xh yh]} {
        set names [nets_near [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
                     [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}] [expr {3 * $dbu}]]
        # Rerouting only the nets of the cells around a violation left it in place, held by
        # wires passing over it, so the nets whose guides cover it are routed again too
        lappend names {*}[nets_through [expr {round(($xl + $xh) / 2 * $dbu)}] [expr {round(($yl + $yh) / 2 * $dbu)}]]
        foreach name $names {
          if {![dict exists $left $name]} { dict set left $name [expr {[dict exists $touched_names $name] ? "new" : "old"}] }
        }
      }
    }
    close $file
    set route [dict filter $left script {name kind} {
      expr {[dict exists $routed_guides $name] || [dict exists $new_guides $name]}
    }]
    puts $report "route round $round: $violations violations left, [dict size $route] nets around them"
    # A net left without a wire is an open; the full reroute below takes it
    set open_nets [llength [unwired_nets]]
    puts $report "route round $round: $open_nets nets without wires"
    flush $report
    if {$violations == 0 && $open_nets > 0} { set violations -1 }
    if {$violations == 0} break
  }

  # Otherwise every net is routed again. Routed from the guides of the incremental global route,
  # run E's repaired placement went 57,153, 34,160 and 31,710 violations over the router's first
  # three iterations at 15 to 28 minutes each, where the detailed-route stage's own route of the
  # same placement went 36,729, 18,434 and 17,410 at 5 to 10 minutes: the incremental route had
  # started from a database holding only detailed wires. So every wire and guide goes, and the
  # repaired placement is routed as the global and detailed route stages route it.
  if {$violations != 0} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net clearGuides
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts $report "full reroute[expr {$violations > 0 ? ": $violations violations left by the incremental round" : ""}]"
    flush $report
    global_route_layers
    pin_access
    file delete $build/eco_congestion.rpt
    global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
      -congestion_report_file $build/eco_congestion.rpt -allow_congestion
    set overflow 0
    if {[file exists $build/eco_congestion.rpt]} {
      set file [open $build/eco_congestion.rpt]
      set overflow [regexp -all -line {^violation type:} [read $file]]
      close $file
    }
    puts $report "global route: $overflow GCells over capacity"
    flush $report
    if {$overflow > $::env(GLOBAL_ROUTE_OVERFLOW)} {
      error "the ECO's global route left $overflow GCells over capacity, more than $::env(GLOBAL_ROUTE_OVERFLOW)"
    }

    # The fresh global route's estimate with the stage's layer figures, for the record. A round of
    # repair on it, legalization and another global route, tried on run F's routed database, took
    # the estimate from -1.423 to -1.695 ns and hold from +0.003 to -0.218 ns (a clock net of the
    # tree's last level, 0.095 pF as run F routed it, went to 0.30 pF and put a clock gate 0.38 ns
    # late at the fast corner), as later rounds did at global route, so there is none.
    set_global_route_rc {slow fast}
    estimate_parasitics -global_routing
    puts $report "global route, estimate: [summary]"
    flush $report

    # Electrical repair on the fresh global routes, where they break a limit. The repairs above
    # see a new net without parasitics, since the extracted ones stay with the old net: on run H
    # a buffer that repair_design put at the capture register of u_cancel0.capture[49] drove
    # the rest of that net, 873 um to the spine, and sign-off read 1.20 ns of slew there, which
    # this estimate had shown (slew violations 2). Only slew, capacitance and fanout are repaired,
    # the new cells are legalized with every other cell locked, and only the changed nets are
    # routed again from an incremental global route, so that the other guides and the clock
    # nets stay as they are. With a slew margin above the base's 5%, with which the base was
    # signed off, it also runs where a pin only comes within the margin of its limit.
    #
    # With ECO_GLOBAL_REPAIR = timing (the final revision) setup and hold are repaired here too.
    # The repair above works on the extracted wires, which this route replaces: on run P it took
    # the flow's slack from -0.134 to +0.010 ns and this estimate read -0.401 ns, on run Q from
    # -1.248 to -0.059 ns and -0.419 ns. The estimate, fitted to extraction, predicts the routed
    # slack within about 0.15 ns, so the repair aims at the wires that will be routed.
    set timing_repair [expr {$::env(ECO_GLOBAL_REPAIR) eq "timing"
      && ([sta::worst_slack -max] < 0.1 || [sta::worst_slack -min] < 0)}]
    set near_limit [expr {$::env(ECO_SLEW_MARGIN) > 5
      && [sta::max_slew_check_slack_limit] < $::env(ECO_SLEW_MARGIN) / 100.0}]
    if {$timing_repair || $near_limit || [sta::max_slew_violation_count] > 0
        || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0} {
      set existing [dict create]
      foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
      }
      global_route -start_incremental
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5
      if {$timing_repair} {
        repair_timing -setup -setup_margin 0.1 -max_passes 5
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5
      }
      set locked {}
      set changed 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        } else {
          incr changed
        }
      }
      puts $report "global route, [expr {$timing_repair ? "timing and electrical" : "electrical"}] repair: $changed cells added or resized"
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      global_route -end_incremental -congestion_report_file $build/eco_congestion_repair.rpt
      estimate_parasitics -global_routing
      puts $report "global route, [expr {$timing_repair ? "timing and electrical" : "electrical"}] repair: [summary]"
      flush $report
    }

    # The detailed route and the stage's database come from a session of their own
    # (flow/eco_route.tcl), as the detailed-route stage's do: routed in this session, where
    # the global router's layers reach TopMetal1, run G's reroute put six short signal jumpers on
    # TopMetal1 although set_routing_layers had been given Metal2 to Metal5 again (and the
    # detailed router's own layer arguments are no longer accepted, DRT-0509), and the detailed
    # route of its first antenna pass stayed at 32 to 58 violations for over twenty iterations.
    write_db $build/eco_global.odb
    close $report
    exec openroad -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_route.tcl >@ stdout 2>@ stderr
    exit
  }
  # Each net gets back the guides that its wires were made from: those of the route round for the
  # nets that it routed, the detailed-route stage's for the others, and the incremental global
  # route's for a net that only it has guides for. The antenna stage (flow/antenna.tcl) routes
  # from them the nets that its diodes change, with every other net's wires and guides in place.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    set name [$net getName]
    set items {}
    foreach guides [list $new_guides $routed_guides $wire_guides] {
      if {[dict exists $guides $name] && [llength [dict get $guides $name]] > 0} { set items [dict get $guides $name] }
    }
    foreach item $items {
      lassign $item layer via box congested
      odb::dbGuide_create $net $layer $via $box $congested
    }
  }
  filler_placement $fill_cells
}

global_connect
# No net may be left without a wire: such a database is written aside, and the stage fails
set open_nets [unwired_nets]
puts $report "nets without wires: [llength $open_nets]"
close $report
if {[llength $open_nets] > 0} {
  write_db $build/eco_open.odb
  error "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
}

write_db $build/eco.odb
write_def $build/eco.def
