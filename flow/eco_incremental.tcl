# Incremental ECO on the antenna stage's routed database. The ECO stage routes every net again, and
# each full route moves slack and slew: on run P its repair took the flow's slack to +0.010 ns,
# and the new wires left -0.261 ns and five pins over the slew limit at sign-off. Here what that
# route left is repaired against its own extracted wires, the new and resized cells are legalized
# with every other cell locked, and only the changed nets and the nets of the cells beside them
# are routed again, so that every other wire, and the slack it gives, stays as it is.
#
# Each cycle: repair, legalization and incremental global route for the guides of the changed nets
# here; then, in sessions of their own (flow/eco_incremental_route.tcl), detailed route of those
# nets alone (untouched nets keep their wires and lose their guides, so that the router leaves
# them be), antenna diodes where the new wires need them, extraction and the timing summary. A
# cycle's database is kept only if it is clean after routing and no figure got worse; otherwise
# the database before it stands, and the report says why. The first cycle starts from the antenna
# stage's database, a later one (ECO_INCREMENTAL_CYCLE) from the database that the cycle before
# ended with, kept or not, with that cycle's extracted parasitics.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/eco_procs.tcl
source $flow_dir/eco_common.tcl
set cycle [expr {[info exists ::env(ECO_INCREMENTAL_CYCLE)] ? $::env(ECO_INCREMENTAL_CYCLE) : 1}]
if {$cycle == 1} {
  read_db $build/antenna.odb
} else {
  read_db $build/eco_incremental_cycle.odb
}
set ::clock_tree_built 1
read_constraints
set spef [expr {$cycle == 1 ? "$build/antenna.spef" : "$build/eco_incremental_[expr {$cycle - 1}].spef"}]
read_corner_spef $spef {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set report [open $build/eco_incremental.rpt [expr {$cycle == 1 ? "w" : "a"}]]
source $flow_dir/eco_incremental_procs.tcl
source $flow_dir/clock_steps.tcl

# Clock skew where repair has no more to give. On run X's ECO database every endpoint under 0 was a
# tap register of u_receive2 (-0.711 ns): the 26-gate update paths start at delta and tap_base
# registers whose leaves hang behind the tree builder's clock_delay buffers (late arrival 2.62 ns)
# and end at tap registers behind clock gates (early arrival 2.24 ns), and the ECO stage's repair
# had not shortened them (RSZ-0075 on the adder's drivers). Read in a scratch session on that
# database, before any wire was changed (changed nets without parasitics): the launch steps below
# took the worst slack to -0.495 ns, the capture steps then to +0.039 ns, with hold at -0.109 ns
# on the taps' scan inputs, which hold repair takes up.

# Drivers of pins over the slew limit, sized up one step a round while the limit is broken:
# buffers only, whose nets stay as they are, so that the extracted wires judge the new size. Run
# X's ECO database had nine such pins on sg13g2_buf_1 cells that the ECO stage's repair had put on
# 700 to 1,000 um of wire (load_slew9665, 1.33 ns against 1.00); repair_design in run Y's cycle
# buffered them again on new nets without parasitics, which read as mended, and all nine were back
# at the cycle's extraction. Returns the number of steps.
proc size_slew_drivers {{rounds 4}} {
  set db [ord::get_db]
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set steps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    # The pins over the limit, read from the report, since OpenSTA gives Tcl no list of them
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "size_slew_drivers: no pin $name" }
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [set driver [$db_net getFirstOutput]] eq "NULL"} continue
      set inst [$driver getInst]
      dict set drivers [$inst getName] $inst
    }
    set changed 0
    dict for {name inst} $drivers {
      set rung [lsearch $ladder [[$inst getMaster] getName]]
      if {$rung < 0 || $rung == [llength $ladder] - 1} continue
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$rung + 1}]]]
      incr changed
    }
    incr steps $changed
    if {$changed == 0} break
  }
  return $steps
}

# A buffer next to each driver that is no buffer and still drives a pin over the slew limit in the
# extracted wires, after repair: repair_design judges nets by wire-load models here (EST-0027, no
# estimate beneath the SPEF), and on run AD (final) it left _63772_ (sg13g2_nor2_2, the largest
# NOR2) driving 0.188 pF over 356 um at 1.22 ns, which sign-off read as 1.366 ns against 1 ns.
# The buffer takes the driver's place on the net, so that the net keeps its name, its loads and its
# antenna diode, and the driver gets a new net to the buffer alone. Clock nets are left to the
# tree's own checks. Returns the number of buffers added.
proc buffer_slew_drivers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "buffer_slew_drivers: no pin $name" }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      dict set nets [$db_net getName] $db_net
    }
  }
  set added 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsearch $ladder [[$inst getMaster] getName]] >= 0} continue
    set number 1
    while {[$block findInst slew_buffer_$number] ne "NULL" || [$block findNet slew_buffer_net_$number] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] slew_buffer_$number]
    set front [odb::dbNet_create $block slew_buffer_net_$number]
    $driver disconnect
    $driver connect $front
    [$buffer findITerm A] connect $front
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "buffer_slew_drivers: [$inst getName] ([[$inst getMaster] getName]) on $name, slew_buffer_$number"
    incr added
  }
  return $added
}

# The flow's timing counts an antenna diode's pin in a net's fanout, and sign-off's does not: on
# run R's ECO database fourteen drivers read 9 to 17 against the limit of 8 here (gain937/X 17,
# and 8 at sign-off). repair_design then split those nets, and gave the four channel mouths'
# broadcast nets sg13g2_buf_1 fanout buffers whose new nets crossed the core (fanout10562, 0.60 pF
# and 1,359 um of wire), which left -2.139 ns and 99 slew pins at the cycle's extraction
# (scratch run, same database). So while repair runs, the diodes are off their nets (no fanout
# over the limit is then left), and they go back on the same nets after it; a diode whose net
# repair removed goes with it. Returns a list of diodes and their nets' names.
proc detach_diodes {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set term [$inst findITerm A]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lappend detached [list [$inst getName] [$net getName]]
    $term disconnect
  }
  return $detached
}
# Puts the diodes back; returns how many were removed since their nets are gone
proc attach_diodes {detached} {
  set block [ord::get_db_block]
  set removed 0
  foreach item $detached {
    lassign $item inst_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      [$inst findITerm A] connect $net
    }
  }
  return $removed
}

# The antenna stage's database stands until a cycle improves on it. The copies take the time of this
# run, since a copy keeps its source's, and make then took the stage's output for older than its
# inputs and ran the stage again (run R).
# The figures of the database that stands: this one's in the first cycle, and in a later one those
# that the cycles before handed on (a cycle goes on from the one before even where that one was
# not kept, since its repair then reads that cycle's extracted wires)
set kept [expr {$cycle == 1 ? [figures] : $::env(ECO_INCREMENTAL_KEPT)}]
if {$cycle == 1} {
  foreach suffix {odb def} {
    file copy -force $build/antenna.$suffix $build/eco_incremental.$suffix
    file mtime $build/eco_incremental.$suffix [clock seconds]
  }
  note "routed (antenna stage): [summary]"
}
if {$cycle > $::env(ECO_INCREMENTAL_CYCLES) || [clean $kept]} {
  note "final: [expr {[clean $kept] ? "clean" : "not clean"}] (setup, hold, slew, capacitance: $kept)"
  close $report
  exit
}
# The guides that the wires were made from, kept for the nets routed again beside a change and
# put back after each cycle, so that each global route starts from guides as the stage's do
set all_guides [saved_guides $block]
# One cycle, in a loop that a failed legalization leaves early
while 1 {
  set routed_guides $all_guides
  set before [net_pins $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  # Chains of single-load buffers that setup repair at the ECO's global route strung on its paths
  # (run R: seven sg13g2_buf_1 in a row, 0.80 ns, on u_cancel0.u_spine.update_minus4 to scaled)
  # go first, before the global router starts: with its incremental mode started, remove_buffers
  # stopped the session with GRT-0703 (no segment connects to the pin position).
  note "cycle $cycle: chained buffers removed: [remove_buffer_chains]"
  global_route_layers
  global_route -start_incremental

  # The wires stay, so the margins are those of sign-off's own extraction: setup to 0.05 ns and
  # slew to 10% below the limit. A new net has no parasitics until the extraction below, which
  # judges the cycle. The clocks move first, since repair had left those paths as they were.
  set detached [detach_diodes]
  lassign [advance_launch_clocks 0.05] bypassed moved
  note "launch clocks: [llength $bypassed] clock_delay buffers taken out, $moved registers moved to their leaf's input net"
  note "cycle $cycle: capture clock gates: [delay_capture_gates 0.05]"
  note "cycle $cycle: after the clock steps: [summary]"
  note "cycle $cycle: slew drivers sized up: [size_slew_drivers] steps, [summary]"
  repair_design -slew_margin 10 -cap_margin 5
  repair_timing -setup -setup_margin 0.05 -max_passes 5
  note "cycle $cycle: setup repair: [summary]"
  note "cycle $cycle: new buffers sized to their span: [size_new_buffers $masters]"
  # Repair's figures for the nets that it changes are not those of their wires: run X's first
  # cycle read -0.109 ns after setup repair (15 cells resized and 26 pin swaps on u_receive2's tap
  # update paths, from -0.711 ns), and -0.767 ns extracted after its route, with the path slower,
  # not faster (run R's first cycle: +0.053 ns after repair, -0.275 ns extracted). The wires of
  # resized cells' nets stand, so the extracted parasitics are read again before the clocks are
  # judged; only nets that repair made are left without wires. (An estimate set up beneath the SPEF
  # stopped the session with EST-0104.)
  read_corner_spef $spef {slow fast}
  note "cycle $cycle: after setup repair, with the extracted wires read again: [summary]"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  repair_design -slew_margin 10 -cap_margin 5
  note "cycle $cycle: buffers at drivers still over the slew limit: [buffer_slew_drivers], [summary]"
  note "cycle $cycle: new buffers sized to their span: [size_new_buffers $masters]"
  note "cycle $cycle: antenna diodes off their nets during repair: [llength $detached], [attach_diodes $detached] of them removed with their nets"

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
  set legal [expr {![catch {detailed_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legal} {
    note "cycle $cycle: legalization with unchanged cells locked failed ($message); the database before it stands"
    break
  }
  set added 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { incr added }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed_cells $inst
    }
  }
  note "cycle $cycle: [llength $changed_cells] cells added or resized ($added added); repaired: [summary]"

  # The nets whose pins changed get the new guides, and the nets of the cells within 2 um of a new
  # or resized cell their old ones, since pin access there needs room on Metal2. So do the nets
  # whose guides cross a new or resized cell, since their wires may pass over its pins: without
  # them run R's route of 457 nets left 17 violations, with them (725 nets, tried in a scratch
  # folder on the same database) 1.
  set after [net_pins $block]
  set touched [dict create]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name 1
  }
  # Nets that lost their wires with their pins unchanged go too: run Y's cycle left 243 nets of
  # the whole core without wires and routed none of them (sign-off's parasitics check found them),
  # 119 of them nets whose antenna diodes were taken off and put back, the rest presumably nets
  # that repair changed and restored
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr unwired
    }
  }
  note "cycle $cycle: nets without wires whose pins did not change: $unwired"
  global_route -end_incremental -congestion_report_file $build/eco_incremental_congestion.rpt
  # And nets that are without wires once the global router's incremental mode has ended: the nets
  # that run Z's first route round left without wires (134, 115 of them with an antenna diode
  # taken off and put back inside that mode) had their wires at the count above
  set unwired 0
  foreach name [unwired_nets] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr unwired
    }
  }
  note "cycle $cycle: nets without wires after the incremental global route: $unwired"
  # The clock_delay buffers taken out, and their empty output nets, go now
  foreach buffer $bypassed {
    odb::dbInst_destroy $buffer
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
  set new_guides [saved_guides $block]
  bucket_cells $block
  bucket_guides [list $routed_guides $new_guides]
  set route [dict create]
  dict for {name _} $touched {
    dict set route $name [dict get $new_guides $name]
  }
  set over_total 0
  foreach inst $changed_cells {
    set box [$inst getBBox]
    foreach name [nets_near [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {2 * $dbu}]] {
      if {![dict exists $route $name] && [dict exists $routed_guides $name]} {
        if {[$block findNet $name] eq "NULL"} continue
        dict set route $name [dict get $routed_guides $name]
      }
    }
    foreach name [nets_over [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {![dict exists $route $name] && [dict exists $routed_guides $name]} {
        # A net that the cycle took out (a clock_delay buffer's output) is gone
        if {[$block findNet $name] eq "NULL"} continue
        dict set route $name [dict get $routed_guides $name]
        incr over_total
      }
    }
  }
  note "cycle $cycle: nets whose guides cross a changed cell: $over_total"
  # Guides for a later round: the new ones for changed nets, the old ones for the rest
  set guides $routed_guides
  dict for {name _} $touched {
    dict set guides $name [dict get $new_guides $name]
  }
  note "cycle $cycle: [dict size $touched] nets changed, [dict size $route] nets to route"

  # The routes and what follows them, in a session of their own: the database carries every net's
  # guides (new ones for the changed nets, old ones for the rest), and the state the names to route
  restore_guides $guides
  write_db $build/eco_incremental_route.odb
  write_route_state [dict create cycle $cycle phase route pass 0 round 1 names [dict keys $route] kept $kept]
  close $report
  exec openroad -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_incremental_route.tcl >@ stdout 2>@ stderr
  exit
}
note "final: [expr {[clean $kept] ? "clean" : "not clean"}] (setup, hold, slew, capacitance: $kept)"
close $report
