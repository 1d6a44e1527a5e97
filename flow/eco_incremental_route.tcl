# Incremental ECO, routing sessions: each detailed route of the stage runs in a session of its
# own, started by the session before with the database and flow/eco_incremental_procs.tcl's state.
# In the session that had run the global router, a second route over the two nets of run R's last
# short stood at one violation for thirty iterations, and over the one net that the first route
# had left as a fixed wire, too; the same route of that one net on the same database read again
# in a new session went 16, 0 (scratch). The flow's other routes run the same way
# (flow/detail_route.tcl, flow/eco_route.tcl).
#
# A session routes the named nets alone (every other net loses its guides and keeps its wires),
# then hands on to the next: another round where violations are left (the nets that they name
# which this round left as fixed wires, or all of them where it routed them all), an antenna pass
# where the route is clean, or, once no diode is added, the cycle's check: extraction and the
# timing summary, kept only where no figure got worse.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/eco_procs.tcl
read_db $build/eco_incremental_route.odb
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set report [open $build/eco_incremental.rpt a]
source $flow_dir/eco_incremental_procs.tcl

set state [read_route_state]
foreach key {cycle phase pass round names kept} {
  set $key [dict get $state $key]
}
set label [expr {$phase eq "route" ? "cycle $cycle" : "cycle $cycle, antenna pass $pass"}]
# Every net's guides, as the session before set them
set guides [saved_guides $block]

proc hand_on {state} {
  global build guides report flow_dir
  restore_guides $guides
  write_db $build/eco_incremental_route.odb
  write_route_state $state
  close $report
  exec openroad -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_incremental_route.tcl >@ stdout 2>@ stderr
  exit
}
proc stop {text} {
  global kept report
  note $text
  note "final: [expr {[clean $kept] ? "clean" : "not clean"}] (setup, hold, slew, capacitance: $kept)"
  close $report
  exit
}

# The named nets alone
set route [dict create]
foreach name $names {
  if {[dict exists $guides $name] && [llength [dict get $guides $name]] > 0} {
    dict set route $name [dict get $guides $name]
  }
}
if {[dict size $route] == 0} {
  stop "$label, round $round: none of the [llength $names] nets named has guides; the database before it stands"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net clearGuides
  set name [$net getName]
  if {![dict exists $route $name]} continue
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach item [dict get $route $name] {
    lassign $item layer via box congested
    odb::dbGuide_create $net $layer $via $box $congested
  }
}
note "$label, round $round: [dict size $route] nets routed"
filler_placement $fill_cells
global_connect
set_routing_layers -signal Metal2-Metal5
# A route that the router stops is a failed cycle, not a failed stage: run R's second cycle stopped
# in its first iteration on unchanged tie nets near the core's edges (DRT-1010, non-orthogonal
# Metal2 wire, 75 nets)
if {[catch {detailed_route -output_drc $build/eco_incremental_drc.rpt \
              -droute_end_iter $::env(ECO_INCREMENTAL_ITERATIONS) -verbose 1} message]} {
  stop "$label, round $round: the router stopped ($message); the database before it stands"
}
remove_fillers
lassign [drc_nets $build/eco_incremental_drc.rpt] violations violation_nets
set open_nets [unwired_nets]
note "$label, round $round: $violations violations left, [llength $open_nets] nets without wires"
if {$violations > 0 || [llength $open_nets] > 0} {
  if {$round >= $::env(ECO_INCREMENTAL_ROUNDS)} {
    stop "$label: the incremental route left $violations violations and [llength $open_nets] nets without wires; the database before it stands"
  }
  set unrouted [lmap name $violation_nets {expr {[dict exists $route $name] ? [continue] : $name}}]
  set next [expr {[llength $unrouted] > 0 ? $unrouted : $violation_nets}]
  hand_on [dict replace $state round [expr {$round + 1}] names [lsort -unique [concat $next $open_nets]]]
}

# Antenna diodes where the new wires need them, up to three passes, and the nets that they change
# routed the same way
if {$pass < 3} {
  set before [net_pins $block]
  if {[repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    set changed {}
    dict for {name pins} [net_pins $block] {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
      lappend changed $name
    }
    note "cycle $cycle, antenna pass [expr {$pass + 1}]: diodes added, [llength $changed] nets changed"
    hand_on [dict create cycle $cycle phase antenna pass [expr {$pass + 1}] round 1 names $changed kept $kept]
  }
}

# The cycle's check
restore_guides $guides
filler_placement $fill_cells
global_connect
set antenna_nets [check_antennas -report_file $build/eco_incremental_antennas.rpt]
set open_nets [unwired_nets]
note "cycle $cycle: antenna violations $antenna_nets, nets without wires [llength $open_nets]"
# The database goes out before extraction, which orders every net's wires in it: run X's second
# cycle read the first one's database written after extraction, and its router stopped on the tie
# nets' ordered wires (DRT-1010, non-orthogonal wire)
write_db $build/eco_incremental_cycle.odb
write_def $build/eco_incremental_cycle.def
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco_incremental_$cycle.spef
read_corner_spef $build/eco_incremental_$cycle.spef {slow fast}
set new [figures]
note "cycle $cycle, extracted: [summary]"
# The antenna rule and the wires count too: run Y's cycle was kept with one net over the
# antenna ratio and 243 nets without wires, which sign-off then found
if {$antenna_nets > 0 || [llength $open_nets] > 0} {
  note "cycle $cycle has $antenna_nets antenna violations and [llength $open_nets] nets without wires; the database before it stands"
} elseif {[no_worse $new $kept]} {
  foreach suffix {odb def} {
    file copy -force $build/eco_incremental_cycle.$suffix $build/eco_incremental.$suffix
    file mtime $build/eco_incremental.$suffix [clock seconds]
  }
  set kept $new
  note "cycle $cycle kept"
} else {
  note "cycle $cycle made a figure worse ($new against $kept); the database before it stands"
}
# Within a cycle a net that repair changes has no extracted wire until the cycle's extraction (run
# R's first cycle read +0.053 ns after repair and -0.275 ns extracted), so the next cycle repairs
# this one's database against its extracted wires, kept or not
if {$cycle < $::env(ECO_INCREMENTAL_CYCLES) && ![clean $kept]} {
  close $report
  set ::env(ECO_INCREMENTAL_CYCLE) [expr {$cycle + 1}]
  set ::env(ECO_INCREMENTAL_KEPT) $kept
  exec openroad -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_incremental.tcl >@ stdout 2>@ stderr
  exit
}
note "final: [expr {[clean $kept] ? "clean" : "not clean"}] (setup, hold, slew, capacitance: $kept)"
close $report
