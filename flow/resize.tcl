# Port buffers and electrical repair at both corners
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/channels.tcl
read_db $build/scan.odb
read_constraints
set block [ord::get_db_block]

# Broadcasts split by zone
# Gain buffering groups a net's loads by required time, not by place, so the branches of
# scan_en, the core reset and the accumulator word crossed each SRAM pair up to 70 times,
# where only the spine carries vertical wires. Every channel, and the spine in five bands,
# first gets a buffer of its own, so that the trees built below it stay inside one zone.
set channels [channel_boxes $block $sram_cell]
lassign [spine_box $block $sram_cell] name spine_left spine_bottom spine_right spine_top
set spine_cuts {}
foreach channel $channels {
  lassign $channel name left bottom right top
  if {$left < $spine_left} { lappend spine_cuts $bottom $top }
}
set spine_cuts [lsort -integer $spine_cuts]
proc zone {x y} {
  global channels spine_left spine_right spine_cuts
  if {$x >= $spine_left && $x < $spine_right} {
    set band 0
    foreach cut $spine_cuts {
      if {$y >= $cut} { incr band }
    }
    # South end, south SRAM pair, history channels, north SRAM pair, north end
    return spine[lindex {0 0 1 2 3 4 4} $band]
  }
  foreach channel $channels {
    lassign $channel name left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return $name }
  }
  return ""
}

set zone_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_nets 0
set zone_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 30} continue
  set clock_pins [lmap term [$net getITerms] { expr {[[$term getMTerm] getName] in {CLK GCLK}} }]
  if {1 in $clock_pins} continue
  set driven [expr {[llength [$net getBTerms]] > 0}]
  set zones [dict create]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driven 1
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    set place [zone {*}[$inst getLocation]]
    if {$place ne ""} { dict lappend zones $place $term }
  }
  if {!$driven || [dict size $zones] < 3} continue
  incr split_nets

  dict for {place loads} $zones {
    if {[llength $loads] < 2} continue
    set x 0
    set y 0
    foreach term $loads {
      lassign [[$term getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create $block $zone_master zone_buffer_[incr zone_buffers]]
    set branch [odb::dbNet_create $block zone_net_$zone_buffers]
    foreach term $loads {
      $term disconnect
      $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "broadcasts split by zone: $split_nets nets, $zone_buffers buffers"

estimate_parasitics -placement

buffer_ports -inputs -outputs

# Gain-based buffering goes first. Without it, repair_design builds its fanout trees of
# single-drive buffers, which cost about 4 ns on the worst path of the base netlist.
# The margins repair slew and capacitance 20% below the limits, which leaves room for the
# wires that routing adds over the placement estimate.
repair_design -buffer_gain 4.0 -slew_margin 20 -cap_margin 20
global_connect

set report $build/resize.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db $build/resize.odb
