# Utilization by the plan's formula and by the sign-off one, and the density of each channel and the spine
source [file dirname [info script]]/../flow/channels.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set um2 [expr {double($dbu) * $dbu}]

# Areas
set cells 0
set ties 0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[is_logic_cell $master]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]

puts [format "%-34s %12d" "standard cells (ties included)" $cells]
puts [format "%-34s %12d" "tie cells" $ties]
puts [format "%-34s %12.0f um2" "standard-cell area" $cell_area]
puts [format "%-34s %12.0f um2" "SRAM area" $sram_area]
puts [format "%-34s %12.0f um2" "core area" $core_area]
puts [format "%-34s %12.3f" "utilization, plan" [expr {$cell_area / ($core_area - $sram_area)}]]
puts [format "%-34s %12.3f" "utilization, cells and SRAMs" [expr {($cell_area + $sram_area) / $core_area}]]

# Region densities
puts ""
puts [format "%-10s %12s %12s %8s" region "cells um2" "rows um2" density]
set regions [concat [channel_boxes $block $sram_cell] [list [spine_box $block $sram_cell]]]
foreach region [region_densities $block $regions] {
  lassign $region name area rows
  puts [format "%-10s %12.0f %12.0f %8.3f" $name [expr {$area / $um2}] [expr {$rows / $um2}] \
    [expr {$rows > 0 ? $area / $rows : 0}]]
}
