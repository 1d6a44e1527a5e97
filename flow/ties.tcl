# Tie cells shared out, at most eight pins each, next to the pins they hold
source [file dirname [info script]]/common.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set halo [expr {round(3.78 * $dbu)}]

# Pins held by each tie cell that synthesis left, SRAM pins grouped by SRAM in pin order
set tied_pins {}
set old_ties {}
set sram_pins [dict create]
set cell_pins [dict create]
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  foreach term [$net getITerms] {
    if {[$term getInst] eq $tie} continue
    set load [$term getInst]
    if {[[$load getMaster] isBlock]} {
      set pin_box [$term getBBox]
      dict lappend sram_pins [list $master $load] [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $term]
    } else {
      dict lappend cell_pins $master [list [$load getName] $term]
    }
    lappend tied_pins $term
  }
  lappend old_ties $tie
}

# New tie cells: beside the SRAM's pin edge, or left to the placer
set count 0
proc add_tie {master terms} {
  global block count
  set name tie_[incr count]
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} { $term connect $net }
  }
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  return $tie
}

set report [open $build/ties.rpt w]
dict for {key pins} $sram_pins {
  lassign $key master sram
  set box [$sram getBBox]
  set pins [lsort -integer -index 0 $pins]
  puts $report [format "%-40s %-12s %4d pins" [$sram getName] [$master getName] [llength $pins]]
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set group [lrange $pins $first [expr {$first + $fanout - 1}]]
    set tie [add_tie $master [lmap pin $group {lindex $pin 1}]]
    set x [expr {round(([lindex $group 0 0] + [lindex $group end 0]) / 2.0)}]
    if {[$sram getOrient] eq "R0"} {
      set y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
dict for {master pins} $cell_pins {
  set pins [lsort -index 0 $pins]
  puts $report [format "%-40s %-12s %4d pins" "standard cells" [$master getName] [llength $pins]]
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    add_tie $master [lmap pin [lrange $pins $first [expr {$first + $fanout - 1}]] {lindex $pin 1}]
  }
}

# The tie cells from synthesis now drive nothing
foreach tie $old_ties {
  foreach term [$tie getITerms] {
    if {[$term getNet] ne "NULL" && [$term isOutputSignal]} {
      odb::dbNet_destroy [$term getNet]
    }
  }
  odb::dbInst_destroy $tie
}
puts $report "tied pins [llength $tied_pins], tie cells $count"
close $report
global_connect

write_db $build/ties.odb
