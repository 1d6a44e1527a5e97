# Clock tree: the register tree, the SRAM clock branches ahead of it, then setup and hold repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/channels.tcl
read_db $build/detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins come off the net first, so that the register tree is built without them.
# They go back on chains of their own, ahead of the registers, once the tree stands.
set srams [sram_instances $block $sram_cell]
set clock_pins {A_CLK B_CLK}
foreach sram $srams {
  foreach pin $clock_pins {
    [$sram findITerm $pin] disconnect
  }
}

# Clock gates are cloned so that each drives at most CLOCK_GATE_LOADS registers within the leaf
# diameter, and each gate is a leaf driver of the tree.
# Clusters by count alone left registers 150 um from their gate and the slowest 0.8 ns behind
# the mean on run C; within the diameter the spread at the slow corner fell from 1.15 to 0.72 ns.
# The kit's only gate with a test enable, sg13g2_slgcp_1, drove eight registers at up to 192 ps
# of clock slew at typ on run D, against 150 ps, so a gate drives at most four.
# The enables' new loads are buffered first.
source [file dirname [info script]]/clock_gates.tcl
lassign [clone_clock_gates $::env(CLOCK_GATE_LOADS) $::env(CTS_CLUSTER_DIAMETER)] gates clones
puts "clock gates $gates, clones $clones"
estimate_parasitics -placement
repair_design
detailed_placement

# Register trees of clk and ring_clk, built from the floorplan (clock_tree.tcl): leaf drivers
# within CTS_CLUSTER_DIAMETER of their registers, at most eight loads a buffer above them, every
# leaf driver at the same depth. The tree builder's ring_clk tree left 0.45 ns of slew at typ on
# its two roots, driven from the west edge.
source [file dirname [info script]]/clock_tree.tcl
foreach port {ring_clk clk} {
  lassign [build_clock_tree $port $::env(CLOCK_GATE_LOADS) $::env(CTS_CLUSTER_DIAMETER)] leaves tree_buffers depth levels
  puts "clock tree $port: $leaves leaf buffers, $tree_buffers tree buffers, buffers at halvings $levels"
}

# The tree's buffers are legalized before the arrivals are read: legalizing them after the trim
# below moved them by up to 145 um in the canceller channels and spread the registers from 0.24
# to 0.47 ns.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival at the slow corner, in ns, of a pin's rising clock
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# The leaf driver of a register: the clock gate or leaf buffer on its clock pin's net
proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Leaf drivers differ in load and wire, and the tree above them in the wires that the halving
# leaves. Each leaf driver whose registers arrive early against the mean of all registers gets
# a short chain of buffers at its clock input, measured and trimmed in two rounds.
set buffer_delay 0.11
set delay_buffers 0
for {set round 0} {$round < 2} {incr round} {
  set groups [dict create]
  set all {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set driver [leaf_driver $inst]
    if {$driver eq ""} continue
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    dict lappend groups [$driver getName] $time
    lappend all $time
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set trimmed 0
  set added 0
  dict for {name times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set steps [expr {round(($target - $mean) / $buffer_delay)}]
    if {$steps <= 0} continue
    set driver [$block findInst $name]
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lassign [$driver getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      incr delay_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/$input] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    }
    incr trimmed
    incr added $steps
  }
  puts [format "clock trim round %d: %d leaf drivers, register mean %.3f ns, min %.3f, max %.3f; %d drivers trimmed by %d buffers" \
    $round [dict size $groups] $target [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $trimmed $added]
  detailed_placement
  estimate_parasitics -placement
}

# The register mean and the SRAM target ahead of it
set total 0.0
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[set time [clock_arrival $pin]] eq ""} continue
  set total [expr {$total + $time}]
  incr registers
}
set register_mean [expr {$total / $registers}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]

# One buffer for the four clock pins around each channel, in the channel between their pins
set channel_list [channel_boxes $block $sram_cell]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers {}
foreach channel $channel_list {
  lassign $channel name left bottom right top
  set x 0
  set pins {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] != $left || ([$box yMin] != $top && [$box yMax] != $bottom)} continue
    foreach pin $clock_pins {
      set term [$sram findITerm $pin]
      lappend pins $term
      set x [expr {$x + ([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
    }
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {($bottom + $top) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach term $pins {
    $term connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $x $y [lindex $pins 0] 0.3]
}

# An SRAM clock late against its target costs the read path and can't be mended, one early can:
# late errors count twice
proc sram_clock_error {arrival target} {
  set error [expr {$arrival - $target}]
  return [expr {$error > 0 ? 2 * $error : -$error}]
}

# Each SRAM buffer has a chain of its own from the hub beside the tree's root, since the tree's
# early nets are far from the channels (taps on them came 0.3 to 0.46 ns late at two of six
# channels). The chain arrives early; the SRAM buffer's size and delay buffers bring it to the target.
set hub $::clock_hub_net(clk)
set hub_driver ""
foreach term [$hub getITerms] {
  if {[$term isOutputSignal]} { set hub_driver [$term getInst] }
}
lassign [$hub_driver getLocation] hub_x hub_y
foreach item $sram_buffers {
  lassign $item buffer x y
  set branch [clock_chain $hub $hub_x $hub_y $x $y [$buffer getName]_chain]
  [$buffer findITerm A] connect $branch
}
detailed_placement
estimate_parasitics -placement

# The SRAM buffer's size trims the chain's delay
foreach item $sram_buffers {
  lassign $item buffer x y term
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set best ""
  foreach size {4 8 16} {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    set error [sram_clock_error [clock_arrival $pin] $target]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 1]]
}
estimate_parasitics -placement

# What is still early gets delay buffers at the buffer's input, like the leaf drivers above
foreach item $sram_buffers {
  lassign $item buffer x y term
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set steps [expr {round(($target - [clock_arrival $pin]) / $buffer_delay)}]
  for {set step 0} {$step < $steps} {incr step} {
    incr delay_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
  }
  if {$steps > 0} { estimate_parasitics -placement }
}
foreach item $sram_buffers {
  lassign $item buffer x y term
  puts [format "SRAM clock buffer %-24s %-14s SRAM clock %.3f ns, target %.3f ns" [$buffer getName] [[$buffer getMaster] getName] \
    [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]] $target]
}
detailed_placement
write_db $build/cts_tree.odb

# Port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing -setup -max_passes 5 -repair_tns 100
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/cts.odb

# Functional mode as sign-off sees it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set report [open $build/cts.rpt w]
puts $report "register mean at the slow corner [format %.3f $register_mean] ns, SRAM target [format %.3f $target] ns"
puts $report "worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.2f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
close $report
set report $build/cts.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
