# Incremental ECO on the ECO stage's routed database. The ECO stage routes every net again, and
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
# the database before it stands, and the report says why. The first cycle starts from the ECO
# stage's database, a later one (ECO_INCREMENTAL_CYCLE) from the database that the cycle before
# ended with, kept or not, with that cycle's extracted parasitics.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/eco_procs.tcl
set cycle [expr {[info exists ::env(ECO_INCREMENTAL_CYCLE)] ? $::env(ECO_INCREMENTAL_CYCLE) : 1}]
if {$cycle == 1} {
  read_db $build/eco.odb
} else {
  read_db $build/eco_incremental_cycle.odb
}
set ::clock_tree_built 1
read_constraints
set spef [expr {$cycle == 1 ? "$build/eco.spef" : "$build/eco_incremental_[expr {$cycle - 1}].spef"}]
read_corner_spef $spef {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Names of the useful-skew cells go on from those of earlier cycles
set skew_count 0
foreach inst [$block getInsts] {
  if {[regexp {^useful_skew_([0-9]+)$} [$inst getName] -> number] && $number > $skew_count} {
    set skew_count $number
  }
}

set report [open $build/eco_incremental.rpt [expr {$cycle == 1 ? "w" : "a"}]]
source $flow_dir/eco_incremental_procs.tcl

# Useful skew where repair has no more to give: a register whose setup slack at D is negative, while the paths that it launches have room, gets its clock later by one cell between its
# clock pin and the tree, sized to the shortfall and $margin, and in a second round another where it is still
# short. The tree builder gives gated branches their registers about 0.3 ns earlier than the
# ungated ones (run R: u_receive3.tap registers behind their clock gates' clones at 2.28 ns, the
# delta registers that launch their 27-gate update path at 2.58 ns), and repair at global route
# took nothing off those paths (-0.419 to -0.417 ns). Hold repair after it takes up what the later
# clocks cost at the registers' inputs. Delays at the slow corner with one clock pin as load and
# 0.1 ns of input slew, from the kit's Liberty; each output slews under 0.05 ns there.
# Returns the number of cells inserted.
proc delay_capture_clocks {margin {rounds 2}} {
  global skew_count
  if {![info exists skew_count]} { set skew_count 0 }
  set block [ord::get_db_block]
  set cells {sg13g2_buf_2 0.14 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd3_1 0.60}
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set ends [lmap end $ends {list [get_full_name [$end pin]] [$end slack]}]
    set changed 0
    foreach end $ends {
      lassign $end pin_name slack
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      # Registers only, not clock gates or SRAMs
      if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} continue
      set clock_term [$inst findITerm CLK]
      set q_term [$inst findITerm Q]
      if {$clock_term eq "NULL" || $q_term eq "NULL" || [$q_term getNet] eq "NULL"} continue
      set name [$inst getName]
      set q_slack [get_property [get_pins $name/Q] slack_max]
      if {$q_slack eq "" || $q_slack eq "INF"} { set q_slack 1e9 }
      # The smallest cell that covers the shortfall, or the largest that the launched paths allow
      set shortfall [expr {$margin - $slack * 1e9}]
      set choice ""
      foreach {cell delay} $cells {
        if {$q_slack < $delay + $margin} break
        set choice $cell
        if {$delay >= $shortfall} break
      }
      if {$choice eq ""} continue
      # Made in the database, not by insert_buffer, which legalizes each new cell on its own and
      # stopped in the placer (SIGFPE in pointOffMacro) in a session that had not placed; the
      # legalization of the ECO places the cells with every other cell locked
      incr skew_count
      set clock_net [$clock_term getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $choice] useful_skew_$skew_count]
      set net [odb::dbNet_create $block useful_skew_net_$skew_count]
      $net setSigType CLOCK
      $clock_term disconnect
      $clock_term connect $net
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm X] connect $net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr changed
    }
    puts "delay_capture_clocks: round [expr {$round + 1}], [llength $ends] endpoints under 0, $changed cells"
    if {$changed == 0} break
  }
  return $inserted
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

# Nets whose guides on Metal2 or Metal3 overlap a box: those whose wires may pass over a cell
proc nets_over {xl yl xh yh} {
  global guide_buckets bucket_size
  set nets [dict create]
  for {set i [expr {$xl / $bucket_size}]} {$i <= $xh / $bucket_size} {incr i} {
    for {set j [expr {$yl / $bucket_size}]} {$j <= $yh / $bucket_size} {incr j} {
      if {![dict exists $guide_buckets $i,$j]} continue
      foreach entry [dict get $guide_buckets $i,$j] {
        lassign $entry name gxl gyl gxh gyh
        if {$gxh < $xl || $gxl > $xh || $gyh < $yl || $gyl > $yh} continue
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

# The ECO stage's database stands until a cycle improves on it. The copies take the time of this
# run, since a copy keeps its source's, and make then took the stage's output for older than its
# inputs and ran the stage again (run R).
# The figures of the database that stands: this one's in the first cycle, and in a later one those
# that the cycles before handed on (a cycle goes on from the one before even where that one was
# not kept, since its repair then reads that cycle's extracted wires)
set kept [expr {$cycle == 1 ? [figures] : $::env(ECO_INCREMENTAL_KEPT)}]
if {$cycle == 1} {
  foreach suffix {odb def} {
    file copy -force $build/eco.$suffix $build/eco_incremental.$suffix
    file mtime $build/eco_incremental.$suffix [clock seconds]
  }
  note "routed (ECO stage): [summary]"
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
  # judges the cycle. Where setup repair leaves endpoints, their registers' clocks come later.
  set detached [detach_diodes]
  repair_design -slew_margin 10 -cap_margin 5
  repair_timing -setup -setup_margin 0.05 -max_passes 5
  note "cycle $cycle: setup repair: [summary]"
  # Repair's figures for the nets that it changes are not those of their wires: run X's first
  # cycle read -0.109 ns after setup repair (15 cells resized and 26 pin swaps on u_receive2's tap
  # update paths, from -0.711 ns), and -0.767 ns extracted after its route, with the path slower,
  # not faster (run R's first cycle: +0.053 ns after repair, -0.275 ns extracted). The wires of
  # resized cells' nets stand, so the extracted parasitics are read again before the clocks are
  # judged; only nets that repair made are left without wires. (An estimate set up beneath the SPEF
  # stopped the session with EST-0104.)
  read_corner_spef $spef {slow fast}
  note "cycle $cycle: after setup repair, with the extracted wires read again: [summary]"
  note "cycle $cycle: clock delay cells for useful skew: [delay_capture_clocks 0.05]"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  repair_design -slew_margin 10 -cap_margin 5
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
  global_route -end_incremental -congestion_report_file $build/eco_incremental_congestion.rpt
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
        dict set route $name [dict get $routed_guides $name]
      }
    }
    foreach name [nets_over [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {![dict exists $route $name] && [dict exists $routed_guides $name]} {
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
