# Cell count and area by kind, from the instance names that each step gives its cells
read_db $::env(DB)
set kinds {
  antenna   {master sg13g2_antennanp}
  fill      {master sg13g2_fill_*}
  sram      {block}
  ties      {master sg13g2_tie*}
  clock_gates {master sg13g2_slgcp_*}
  clock_tree {name {clkbuf_* clkload* delaybuf_* sram_clock_buffer_* clock_delay_*}}
  hold      {name {hold* mend_hold*}}
  setup     {name {rebuffer* split* sizeup* clone* gate_clone*}}
  design    {name {gain* wire* max_cap* max_slew* load_slew* fanout*}}
  ports     {name {input* output*}}
  mouth     {name {mouth_buffer_* zone_buffer_*}}
  registers {sequential}
  logic     {other}
}
set counts [dict create]
set areas [dict create]
foreach {kind rule} $kinds { dict set counts $kind 0; dict set areas $kind 0.0 }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set found ""
  foreach {kind rule} $kinds {
    lassign $rule test patterns
    switch $test {
      master { foreach pattern $patterns { if {[string match $pattern $master_name]} { set found $kind } } }
      name { foreach pattern $patterns { if {[string match $pattern $name]} { set found $kind } } }
      block { if {[$master isBlock]} { set found $kind } }
      sequential { if {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} { set found $kind } }
      other { set found $kind }
    }
    if {$found ne ""} break
  }
  dict incr counts $found
  dict set areas $found [expr {[dict get $areas $found] + $area}]
}
set cells 0
set cell_area 0.0
puts [format "%-12s %8s %12s" kind cells "area um2"]
foreach {kind rule} $kinds {
  puts [format "%-12s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {fill sram}} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts [format "%-12s %8d %12.0f" "cells" $cells $cell_area]
