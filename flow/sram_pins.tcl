# SRAM read data pins drive at most 64 fF. A pin whose load lies more than $reach um away gets a
# buffer next to it, on the channel side of the macro, and the buffer drives the long wire.
proc buffer_sram_outputs {sram_cell reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
      set pin_box [$term getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $term} continue
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
        if {$distance > $reach} { set far 1 }
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      if {!$far || [llength $loads] == 0} continue
      set side [expr {$y - [$box yMin] < [$box yMax] - $y ? -3.0 : 3.0}]
      set name [$inst getName]_[[$term getMTerm] getName]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]] \
        -buffer_name sram_output_$name -net_name sram_output_net_$name
      incr buffered
    }
  }
  return $buffered
}
