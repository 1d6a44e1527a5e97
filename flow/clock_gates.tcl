# Clock gate cloning ahead of the tree
#
# The tree builder takes the clock gates as sinks of one tree and builds a tree of its own under
# each gate, then delays the whole register tree to match the deepest gated branch (91 delay
# buffers and 0.9 ns at its root in the base). With a gate for every cluster of at most eight
# neighbouring registers, a gate drives its registers directly, as a leaf buffer would, and the
# gated and free registers sit at the same depth. Each clone shares the gate's clock, enable and
# test enable, so the gated clock is the same function.

# Sinks split in halves across their longer side until each part holds at most $limit
proc split_sinks {sinks limit {diameter 0}} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($diameter == 0 || $width + $height <= $diameter || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  set half [expr {($parts / 2) * $limit}]
  if {$half == 0} { set half [expr {[llength $sinks] / 2}] }
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [split_sinks [lrange $sorted $half end] $limit $diameter]]
}

proc clone_clock_gates {limit {diameter 0}} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach term [$net getITerms] {
      if {$term eq $output} continue
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [[$term getInst] getLocation] x y }
      lappend sinks [list $term $x $y]
    }
    set groups [split_sinks $sinks $limit [expr {$diameter * [$block getDbUnitsPerMicron]}]]
    if {[llength $groups] == 1} continue
    foreach group [lrange $groups 1 end] {
      incr clones
      set name [$gate getName]_clone_$clones
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block ${name}_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink term x y
        $term disconnect
        $term connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
    # The original gate moves to the middle of the sinks it keeps
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups 0] {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set kept [llength [lindex $groups 0]]
    $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]
  }
  return [list [llength $gates] $clones]
}
