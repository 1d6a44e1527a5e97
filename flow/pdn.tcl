# Power grid: Metal1 rails, Metal5 straps over the SRAMs and the spine, TopMetal1 supply pins
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/channels.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, joined by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps, drawn here because pdngen wants the first strap layer above the rails to run
# across them. Each strap lies over a rail of its own net and stops at the channels, where
# Metal5 carries signals.
pdngen -reset
set core [$block getCoreArea]
set channels [channel_boxes $block $sram_cell]
set metal5 [$tech findLayer Metal5]
set row [expr {round(3.78 * $dbu)}]
set half_width [expr {round(1.0 * $dbu)}]
foreach net {VDD VSS} first_row {1 4} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr {[$core yMin] + $first_row * $row}]} {$y < [$core yMax]} {incr y [expr {8 * $row}]} {
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach channel $channels {
      lassign $channel name left bottom right top
      if {$y + $half_width <= $bottom || $y - $half_width >= $top} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$end <= $left || $start >= $right} {
          lappend cut $piece
          continue
        }
        if {$start < $left} { lappend cut [list $start $left] }
        if {$end > $right} { lappend cut [list $right $end] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece start end
      odb::dbSBox_create $swire $metal5 $start [expr {$y - $half_width}] $end [expr {$y + $half_width}] STRIPE
    }
  }
}

# Metal5 straps to TopMetal1, and the SRAM supply pins, upright on Metal4, to Metal5
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
pdngen

# Report
set report [open $build/pdn.rpt w]
foreach net {VDD VSS} {
  array unset shapes
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set key "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set key [[$box getTechLayer] getName]
      }
      incr shapes($key)
    }
  }
  foreach key [lsort [array names shapes]] {
    puts $report [format "%-4s %-24s %6d" $net $key $shapes($key)]
  }
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
