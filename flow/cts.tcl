# Clock tree: the register tree, the SRAM clock taps ahead of it, then setup and hold repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/channels.tcl
read_db $build/detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins come off the net first, because the tree builder would balance them
# with the registers. They go back on a tap ahead of the registers once the tree stands.
set srams [sram_instances $block $sram_cell]
set clock_pins {A_CLK B_CLK}
foreach sram $srams {
  foreach pin $clock_pins {
    [$sram findITerm $pin] disconnect
  }
}

# Clock gates are cloned so that each drives at most CLOCK_GATE_LOADS registers within the leaf
# diameter, and the tree is built on the two clock ports' nets alone, with each gate as a leaf.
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

# Register tree. Leaf clusters stay within the kit's fanout limit of 8, and the trunk gets a
# buffer at least every CTS_BUF_DISTANCE. A leaf buffer drives at most eight flip-flops within
# CTS_CLUSTER_DIAMETER, which sg13g2_buf_4 does; with sg13g2_buf_16 allowed the builder used it
# for all 1,792 buffers (81,000 um2, 8% of the cell area). Non-default rules are left off, since repair_timing
# after the tree stops on them (ODB-0445).
# The builder puts the clock gates on a tree of their own, as it does macros. Their clusters
# take the registers' size and diameter instead of its macro defaults (four within 1,406 um).
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival at the slow corner, in ns, of a pin's rising clock
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# The clock gate, or the port, that a register's clock comes through
proc clock_group {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} { return "" }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set inst [$term getInst] }
    }
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return $inst }
  }
  return ""
}

# The tree builder leaves each gated branch up to 0.45 ns ahead of the free registers, which
# costs that much setup on paths into the gated registers. Each early gate gets a short chain
# of buffers at its clock input, measured and trimmed in two rounds.
set buffer_delay 0.11
set delay_buffers 0
for {set round 0} {$round < 2} {incr round} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate [clock_group $inst]
    dict lappend groups [expr {$gate eq "" ? "free" : [$gate getName]}] [clock_arrival $pin]
  }
  set free [dict get $groups free]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {name times} $groups {
    if {$name eq "free"} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set steps [expr {round(($free_mean - $mean) / $buffer_delay)}]
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      incr delay_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    }
    if {$round == 1 || $steps != 0} {
      puts [format "clock gate round %d %-45s %4d registers, mean %.3f ns, free %.3f ns, %d buffers" \
        $round $name [llength $times] $mean $free_mean $steps]
    }
  }
  estimate_parasitics -placement
}

# The register mean, the SRAM target ahead of it, and the tree's nets with their driver's arrival
set total 0.0
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[set time [clock_arrival $pin]] eq ""} continue
  set total [expr {$total + $time}]
  incr registers
}
set register_mean [expr {$total / $registers}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]

# The port at the root of a buffer's net, through buffers only, so no tap is behind a clock gate
proc tree_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set inst [$term getInst] }
    }
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[tree_port $driver] ne "clk"} continue
    set time [clock_arrival [get_pins [$driver getName]/X]]
    if {$time eq "" || [clock_arrival [get_pins [$driver getName]/A]] eq ""} continue
    lassign [$driver getLocation] x y
    lappend taps [list $net $time $x $y]
  }
}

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

# Each buffer takes the tap that brings its pins nearest the target. The delay from the tap to
# the pins is first a guess, then measured on each tap tried, and the best tap tried stays.
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set updated {}
  foreach item $sram_buffers {
    lassign $item buffer x y term delay
    set best ""
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {[dict exists $tried [$buffer getName] [$net getName]]} continue
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($time + $delay + 0.0002 * $distance - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $time $distance]
      }
    }
    lassign $best cost net time distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    lappend updated [list $buffer $x $y $term $time $distance]
  }
  estimate_parasitics -placement
  set sram_buffers {}
  foreach item $updated {
    lassign $item buffer x y term time distance
    set arrival [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
    dict set tried [$buffer getName] [[[$buffer findITerm A] getNet] getName] [expr {abs($arrival - $target)}]
    lappend sram_buffers [list $buffer $x $y $term [expr {$arrival - $time - 0.0002 * $distance}]]
    puts [format "tap round %d %-24s tap %.3f ns, SRAM clock %.3f ns, target %.3f ns" \
      $round [$buffer getName] $time $arrival $target]
  }
}
foreach item $sram_buffers {
  set buffer [lindex $item 0]
  set errors [dict get $tried [$buffer getName]]
  set best [lindex [lsort -real -stride 2 -index 1 $errors] 0]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $best]
}
estimate_parasitics -placement

# The buffer's size trims what the choice of tap leaves
foreach item $sram_buffers {
  lassign $item buffer x y term
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set best ""
  foreach size {4 8 16} {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $pin] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 1]]
}
estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item buffer x y term
  puts [format "tap chosen %-24s %-14s SRAM clock %.3f ns, target %.3f ns" [$buffer getName] [[$buffer getMaster] getName] \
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
