# Global placement
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/channels.tcl
read_db $build/ties.odb
read_constraints
set block [ord::get_db_block]

# Nothing unconstrained reaches placement
if {![check_setup -verbose -unconstrained_endpoints > $build/global_place.check_setup.rpt]} {
  error "check_setup finds problems, listed in global_place.check_setup.rpt"
}

# Channel of each SRAM, the one its pin edge faces
set channels [channel_boxes $block $sram_cell]
set regions [concat [lmap channel $channels {lindex $channel 0}] spine]
set sram_channel [dict create]
foreach sram [sram_instances $block $sram_cell] {
  set box [$sram getBBox]
  foreach channel $channels {
    lassign $channel name left bottom right top
    if {[$box xMin] == $left && ([$box yMin] == $top || [$box yMax] == $bottom)} {
      dict set sram_channel [$sram getName] [lsearch $regions $name]
    }
  }
}

# Registers go by their RTL names, and a register on an SRAM pin stays at that pin. Each
# canceller's own logic fills its channel, except its estimate multipliers, adder tree and
# accumulator, which go to the spine at the channel's mouth, with the history streams and
# everything shared. The pin logic alone would leave the canceller channels near 0.10 and the spine
# near 0.89; the whole canceller in its channel left the channels at 0.83 after routing against 0.53
# in the spine, and the updaters' carry chains there on detoured wires.
set estimate_pattern {^u_cancel\d\.(u_spine\.(invert|single|double|fixup|acc_)|est_)}

# In the final revision the DFEs take the spine's room, so there the estimate datapath stays in its
# canceller's channel (ESTIMATE_PLACE = channel), or all of it but the estimate register, which
# goes to the spine at the channel's mouth (ESTIMATE_PLACE = mouth)
switch $::env(ESTIMATE_PLACE) {
  channel { set estimate_pattern {^$} }
  mouth { set estimate_pattern {^u_cancel\d\.est_} }
}
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}
proc sram_neighbour {inst} {
  global sram_channel
  foreach pin {D Q} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $sram_channel $name]} { return [dict get $sram_channel $name] }
    }
  }
  return ""
}
set spine [lsearch $regions spine]
set label [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sram_channel $name]} {
    dict set label $name [dict get $sram_channel $name]
  } elseif {[is_register $inst]} {
    if {[set channel [sram_neighbour $inst]] ne ""} {
      dict set label $name $channel
    } elseif {[regexp {^u_cancel(\d)\.} $name -> pair] && ![regexp $estimate_pattern $name]} {
      dict set label $name [lsearch $regions cancel$pair]
    } elseif {[regexp {^u_history\d\.u_(current|previous)\.} $name]} {
      dict set label $name $spine
    } elseif {[regexp {^u_history(\d)\.} $name -> pair]} {
      dict set label $name [lsearch $regions [expr {$pair < 2 ? "history01" : "history23"}]]
    } else {
      dict set label $name $spine
    }
  }
}

# A gate goes to a channel when everything it drives ends in that channel, and to the spine
# otherwise, so no gate in a channel reaches another channel of its column.
interp recursionlimit {} 20000
set masks [dict create]
proc load_mask {inst} {
  global label masks spine
  set name [$inst getName]
  if {[dict exists $label $name]} { return [expr {1 << [dict get $label $name]}] }
  if {[dict exists $masks $name]} { return [dict get $masks $name] }
  dict set masks $name 0
  set mask 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { set mask [expr {$mask | (1 << $spine)}] }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set mask [expr {$mask | [load_mask [$load getInst]]}]
    }
  }
  dict set masks $name $mask
  return $mask
}
proc fanout_mask {inst} {
  global label spine
  set mask 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { set mask [expr {$mask | (1 << $spine)}] }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} { set mask [expr {$mask | [load_mask [$load getInst]]}] }
    }
  }
  return $mask
}

# A channel register whose fanout reaches another channel goes to the spine too
set column_masks [dict create]
foreach channel $channels {
  lassign $channel name left
  if {![dict exists $column_masks $left]} { dict set column_masks $left 0 }
  dict set column_masks $left [expr {[dict get $column_masks $left] | (1 << [lsearch $regions $name])}]
}
set column_of {}
foreach channel $channels {
  lappend column_of [dict get $column_masks [lindex $channel 1]]
}
set moved 0
dict for {name index} $label {
  if {$index == $spine} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [sram_neighbour $inst] ne ""} continue
  if {[fanout_mask $inst] & [lindex $column_of $index] & ~(1 << $index)} {
    dict set label $name $spine
    incr moved
  }
}
set masks [dict create]

foreach inst [$block getInsts] {
  if {[dict exists $label [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set mask [load_mask $inst]
  set region $spine
  for {set index 0} {$index < $spine} {incr index} {
    if {$mask == (1 << $index)} { set region $index }
  }
  dict set label [$inst getName] $region
}

# A cell in a channel takes no input from another channel of its column either
set column_of_region [concat $column_of [list 0]]
set moved_in 0
foreach inst [$block getInsts] {
  set index [dict get $label [$inst getName]]
  if {$index == $spine || [[$inst getMaster] isBlock] || [sram_neighbour $inst] ne ""} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] || [set net [$term getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [dict get $label [[$driver getInst] getName]]
      if {$source != $index && ((1 << $source) & [lindex $column_of_region $index])} {
        dict set label [$inst getName] $spine
        incr moved_in
      }
    }
    if {[dict get $label [$inst getName]] == $spine} break
  }
}

# One placement group for each channel, over its rows
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(10.0 * $dbu)}]
set spine_box [spine_box $block $sram_cell]
set groups {}
foreach channel $channels {
  lassign $channel name left bottom right top
  set region [odb::dbRegion_create $block channel_$name]
  odb::dbBox_create $region $left [expr {$bottom + $row_height}] $right [expr {$top - $row_height}]
  lappend groups [odb::dbGroup_create $region channel_$name]
}
lassign $spine_box name left bottom right top
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region $left $bottom $right $top
lappend groups [odb::dbGroup_create $region spine]
array set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set index [dict get $label [$inst getName]]
  set box [$inst getBBox]
  set area($index) [expr {[info exists area($index)] ? $area($index) : 0.0}]
  set area($index) [expr {$area($index) + double([$box getDX]) * [$box getDY] / 1e6}]
  [lindex $groups $index] addInst $inst
}
set report [open $build/global_place_regions.rpt w]
puts $report "channel registers moved to the spine: $moved"
puts $report "channel cells moved to the spine for their inputs: $moved_in"
for {set index 0} {$index <= $spine} {incr index} {
  puts $report [format "%-10s %10.0f um2" [lindex $regions $index] [expr {[info exists area($index)] ? $area($index) : 0}]]
}
close $report

# Wirelength-driven only. With placement groups the timing-driven mode stops in its trial
# buffering (RSZ-2008, wire step options empty), and the netlist keeps its synthesized size anyway.
global_placement -density $::env(PLACE_DENSITY)

# Clock gates cloned here (CLONE_GATES_AT = place) so that placement makes room for them. Cloned
# only at the tree, the final revision's 1,977 clones (61,000 um2) and the tree's buffers came
# into a spine at 0.80 after its repairs, and legalization pushed logic up to 130 um away, into the
# mouths of canceller channels 0 and 1 (run N), where its nets then detoured. The gates' registers
# are clustered on a first placement, each clone joins its registers' region, and the design is
# placed again with the clones (the incremental placement diverged at its first iteration, GPL-0304).
if {$::env(CLONE_GATES_AT) eq "place"} {
  source [file dirname [info script]]/clock_gates.tcl
  lassign [clone_clock_gates $::env(CLOCK_GATE_LOADS) $::env(CTS_CLUSTER_DIAMETER)] gates clones
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $label $name]} continue
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      error "cell $name has no region after the clock gates were cloned"
    }
    set index $spine
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$term getInst] ne $inst} {
        set index [dict get $label [[$term getInst] getName]]
        break
      }
    }
    dict set label $name $index
    [lindex $groups $index] addInst $inst
    $inst setPlacementStatus NONE
  }
  set report [open $build/global_place_regions.rpt a]
  puts $report "clock gates $gates, clones $clones, cloned at global placement"
  close $report
  global_placement -density $::env(PLACE_DENSITY)
}

# The groups go again, so that repair and hold buffers can still sit at the SRAM pins
foreach group $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# A net from the spine into two channels of one column gets a buffer at each channel's mouth,
# so that its trunk runs down the spine and not over the SRAMs between the channels. Gated clocks
# are left to the clock tree: a mouth buffer on the configuration copy's clock left four
# registers 0.9 ns behind the rest.
set mouth_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in {clk ring_clk scan_en}} continue
  set clock_pins [lmap term [$net getITerms] { expr {[[$term getMTerm] getName] in {CLK GCLK} ? 1 : 0} }]
  if {1 in $clock_pins} continue
  set driver ""
  set loads [dict create]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set index [dict get $label [$inst getName]]
    if {[$term isOutputSignal]} {
      set driver $index
    } elseif {$index != $spine && ![[$inst getMaster] isBlock]} {
      dict lappend loads $index $term
    }
  }
  if {$driver ne $spine || [dict size $loads] < 2} continue
  set same_column 0
  foreach index [dict keys $loads] {
    foreach other [dict keys $loads] {
      if {$other != $index && ((1 << $other) & [lindex $column_of $index])} { set same_column 1 }
    }
  }
  if {!$same_column} continue
  dict for {index terms} $loads {
    lassign [lindex $channels $index] name left bottom right top
    set buffer [odb::dbInst_create $block $buffer_master mouth_buffer_[incr mouth_buffers]]
    set branch [odb::dbNet_create $block mouth_net_$mouth_buffers]
    foreach term $terms {
      $term disconnect
      $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$left < [lindex $spine_box 1] ? $right + 2 * $halo : $left - 2 * $halo}] \
      [expr {($bottom + $top) / 2}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
set report [open $build/global_place_regions.rpt a]
puts $report "buffers at channel mouths: $mouth_buffers"
close $report

estimate_parasitics -placement
report_worst_slack -max > $build/global_place.rpt
report_tns -max >> $build/global_place.rpt
report_design_area >> $build/global_place.rpt

write_db $build/global_place.odb
