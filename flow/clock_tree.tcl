# The register clock tree, built from the floorplan instead of by the tree builder
#
# The builder's tree on run E had 12 to 13 buffer levels from the port (2.3 to 2.5 ns of
# insertion at the slow corner) and spread its registers over 0.63 ns with placement parasitics
# and 0.95 ns routed: it builds a binary tree with a buffer every 200 um, puts the
# clock gates on a tree of their own, and matches the two trees by delay buffers at the root.
# Here every register is driven by a leaf driver near it: a clock gate clone (at most
# CLOCK_GATE_LOADS registers) or, for the free registers, a leaf buffer over at most as many
# within the same diameter, so that gated and free registers stand at the same depth behind
# like loads. Above the leaf drivers the tree halves its sinks by count across their longer
# side. A buffer stands at every third halving from the bottom, so each drives at most eight,
# and at each of the first three, where the halves lie far apart and are reached through
# repeaters; every buffer stands at the centre of what it drives, and every leaf driver at the
# same depth. The port reaches the root through a trunk of repeaters. The leaf drivers are
# then trimmed to one arrival by delay buffers (cts.tcl).

# Sink records are {term x y}, with the pin's place in database units.
proc clock_sink {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} { lassign [[$term getInst] getLocation] x y }
  return [list $term $x $y]
}

# Halves by count across the longer side, $times times, in order along the halving
proc halve_sinks {sinks times} {
  if {$times == 0 || [llength $sinks] <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$times - 1}]] \
    [halve_sinks [lrange $sorted $half end] [expr {$times - 1}]]]
}

# A clock buffer at the centre of its sinks, driving them on a new clock net. At the binary levels
# at the top of the tree, whose two halves lie far apart, each half is reached through a chain of
# repeaters, both halves through as many. Below them, chains on the few sinks beyond the
# distance put those branches up to 0.5 ns behind the rest, so they are left out there.
proc clock_buffer {name master sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set step [expr {$::env(CLOCK_REPEATER_DISTANCE) * $dbu}]
  set count 0
  if {[llength $sinks] <= 2} {
    foreach sink $sinks {
      set length [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
      set count [expr {max($count, int($length / $step))}]
    }
  }
  set chains 0
  foreach sink $sinks {
    lassign $sink term sink_x sink_y
    if {[$term getNet] ne "NULL"} { $term disconnect }
    if {$count > 0} {
      incr chains
      $term connect [clock_chain $net $x $y $sink_x $sink_y ${name}_chain$chains $count]
    } else {
      $term connect $net
    }
  }
  lassign [clock_sink [$buffer findITerm A]] term x y
  return [list $term $x $y]
}

# Buffer size by the wire it drives: half the star length from its centre, as a Steiner guess
proc clock_buffer_master {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set length 0.0
  foreach x $xs y $ys {
    set length [expr {$length + (abs($x - $cx) + abs($y - $cy)) / $dbu}]
  }
  set length [expr {$length * 0.7}]
  if {$length > 600} { return sg13g2_buf_16 }
  if {$length > 200} { return sg13g2_buf_8 }
  return sg13g2_buf_4
}

# The tree over the sinks from buffer depth $depth, with buffers at the depths in $levels
proc clock_subtree {sinks depth levels prefix} {
  global clock_tree_count
  set next ""
  foreach level $levels {
    if {$level > $depth} { set next $level; break }
  }
  if {$next eq ""} {
    set children $sinks
  } else {
    set children {}
    foreach group [halve_sinks $sinks [expr {$next - $depth}]] {
      if {[llength $group] == 0} continue
      lappend children [clock_subtree $group $next $levels $prefix]
    }
  }
  incr clock_tree_count
  return [clock_buffer ${prefix}_${depth}_$clock_tree_count [clock_buffer_master $children] $children]
}

# Builds the tree of the port's net. Returns {leaf buffers, tree buffers, depth, levels}.
proc build_clock_tree {port leaf_loads leaf_diameter} {
  global clock_tree_count
  set clock_tree_count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]

  # Leaf drivers: the clock gates as they stand, and leaf buffers over the free registers
  set gates {}
  set registers {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_slgcp* [$master getName]]} {
      lappend gates [clock_sink $term]
    } else {
      lappend registers [clock_sink $term]
    }
  }
  set upper $gates
  set leaves 0
  foreach group [split_sinks $registers $leaf_loads [expr {$leaf_diameter * $dbu}]] {
    incr leaves
    lappend upper [clock_buffer clkbuf_${port}_leaf_$leaves sg13g2_buf_2 $group]
  }

  # Halvings until at most eight sinks a group; buffers at every third halving from the bottom,
  # and at each of the first three, where the wires span the die. A buffer at the centre of eight
  # children spread over the die drove 0.8 pF, and the next level arrived 1.0 ns after it with
  # placement parasitics; halves of the die are about 500 um apart.
  set halvings 0
  while {[llength $upper] > 8 * (1 << $halvings)} { incr halvings }
  set levels {0}
  for {set level $halvings} {$level > 0} {incr level -3} {
    if {$level > 3} { lappend levels $level }
  }
  for {set level 1} {$level <= min(3, $halvings)} {incr level} {
    lappend levels $level
  }
  set levels [lsort -integer -unique $levels]
  set root [clock_subtree $upper 0 $levels clkbuf_${port}_tree]

  # The port drives a buffer beside it, and a chain of repeaters carries the clock to a hub next
  # to the root. The hub drives the root and, through chains of their own, the SRAM clock
  # buffers (cts.tcl), so that those don't load the tree's root. With the port buffer driving the
  # root at the centre and six SRAM branches, its net had 0.61 ns of slew at typ and delayed
  # every register by 0.3 ns.
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 20 * $dbu, $y))}]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_${port}_port]
  [$port_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block clkbuf_${port}_port_net]
  $port_net setSigType CLOCK
  [$port_buffer findITerm X] connect $port_net
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  lassign $root term root_x root_y
  set hub_net [clock_chain $port_net $x $y $root_x $root_y clkbuf_${port}_trunk]
  set ::clock_hub_net($port) $hub_net
  $term disconnect
  $term connect $hub_net
  return [list $leaves $clock_tree_count [llength $levels] $levels]
}

# Repeaters every CLOCK_REPEATER_DISTANCE um from (x0, y0) to (x1, y1), across then up, fed from
# $net, the last one at the end; or $count of them spread evenly between the ends. The last
# one's net, returned, has no load yet. Between repeaters
# the estimate's clock wire (2.49 ohm and 0.145 fF an um) keeps the slew under 100 ps at typ.
proc clock_chain {net x0 y0 x1 y1 prefix {count 0}} {
  # With a count given, the repeaters stand evenly between the ends, none at either
  set parts [expr {$count == 0 ? 0 : $count + 1}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$::env(CLOCK_REPEATER_DISTANCE) * $dbu}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set parts $count
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $parts}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    }
    set repeater [odb::dbInst_create $block $master ${prefix}_$i]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${i}_net]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
  }
  return $net
}
