# Procedures of the incremental ECO's sessions (flow/eco_incremental.tcl, which repairs, and
# flow/eco_incremental_route.tcl, which routes, checks and keeps). Each session opens the stage's
# report as $report first.

proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "eco_incremental: $text"
}

# The figures that a cycle must not make worse: setup and hold slack (0 where met), slew and
# capacitance violations
proc figures {} {
  list [expr {min([sta::worst_slack -max], 0.0)}] [expr {min([sta::worst_slack -min], 0.0)}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
proc clean {figures} {
  lassign $figures setup hold slew capacitance
  expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}
}
proc no_worse {new old} {
  lassign $new setup hold slew capacitance
  lassign $old setup0 hold0 slew0 capacitance0
  expr {$setup >= $setup0 - 0.001 && $hold >= $hold0 - 0.001 && $slew <= $slew0 && $capacitance <= $capacitance0}
}

# Every net's guides set from a dict of name to guides (layer, via layer, box, congestion)
proc restore_guides {guides} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    set name [$net getName]
    if {![dict exists $guides $name]} continue
    foreach item [dict get $guides $name] {
      lassign $item layer via box congested
      odb::dbGuide_create $net $layer $via $box $congested
    }
  }
}

# The state that one routing session hands to the next: cycle, phase (route, or antenna with its
# pass), round, the names of the nets to route and the figures of the database that stands
proc write_route_state {state} {
  global build
  set handle [open $build/eco_incremental_route.state w]
  puts $handle $state
  close $handle
}
proc read_route_state {} {
  global build
  set handle [open $build/eco_incremental_route.state]
  set state [read $handle]
  close $handle
  foreach key {cycle phase pass round names kept} {
    if {![dict exists $state $key]} {
      error "eco_incremental_route.state: no $key"
    }
  }
  return $state
}

# Violations in a detailed router's report, and the nets that each names
proc drc_nets {file} {
  set nets [dict create]
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      incr count
      foreach item [regexp -all -inline {net:\S+} $line] {
        dict set nets [string range $item 4 end] 1
      }
    }
  }
  close $handle
  return [list $count [dict keys $nets]]
}
