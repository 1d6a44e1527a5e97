# Clock latency and skew at the registers, the SRAM clock pins and the port registers, at one corner
set platform $::env(PLATFORM_DIR)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set corner $::env(CORNER)
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] stdcell_view sram_view
define_corners $corner
read_liberty -corner $corner $platform/lib/$stdcell_view.lib
read_liberty -corner $corner $::env(SRAM_DIR)/lib/${sram_cell}_$sram_view.lib
read_db $::env(DB)
source [file dirname [info script]]/../flow/rc.tcl
set_corner_rc [list $corner]
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF) [list $corner]
} else {
  estimate_parasitics -placement
}

# Early and late arrival of the rising clock at a pin, in ns
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return {} }
    lappend result [expr {[$path arrival] * 1e9}]
  }
  return $result
}

# Flip-flops behind a port net, through port, hold and logic cells
proc port_registers {net direction {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 12} { return $found }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$direction eq "INPUT" && [$term isInputSignal]} {
      if {$sequential} {
        if {[[$term getMTerm] getName] in {D SCD}} { lappend found $inst }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[port_registers [$output getNet] $direction [expr {$depth + 1}]] }
      }
    } elseif {$direction eq "OUTPUT" && [$term isOutputSignal]} {
      if {$sequential} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[port_registers [$input getNet] $direction [expr {$depth + 1}]] }
      }
    }
  }
  return [lsort -unique $found]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set far {}
puts "corner $corner, [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted" : "placement"}] parasitics"
puts ""
puts [format "%-10s %-24s %6s %8s %8s %8s %8s" clock pins count min mean max spread]

foreach clock {clk ring_clk} {
  # Registers: the midpoint of early and late arrival, as the port budgets count it
  set register_times {}
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] eq $sram_cell} continue
    set times [arrivals $pin]
    if {$times eq ""} continue
    lappend register_times [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    dict set register_pins [string map {\\ {}} [get_full_name $pin]] [lindex $register_times end]
  }
  lassign [statistics $register_times] low mean high
  puts [format "%-10s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $clock registers [llength $register_times] \
    $low $mean $high [expr {$high - $low}]]

  # SRAM clock pins against the register mean
  set sram_times {}
  foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    foreach name [list [get_full_name $pin] [string map {A_CLK B_CLK} [get_full_name $pin]]] {
      set times [arrivals [get_pins $name]]
      if {$times eq ""} continue
      lappend sram_times [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
    }
  }
  if {$clock eq "clk" && [llength $sram_times] > 0} {
    lassign [statistics $sram_times] sram_low sram_mean sram_high
    puts [format "%-10s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $clock "SRAM pins, from mean" \
      [llength $sram_times] $sram_low $sram_mean $sram_high [expr {$sram_high - $sram_low}]]
  }

  # Registers on port paths against the register mean, scan ends apart since they count only in shift. Every input is registered at its pin and
  # every output leaves a register, so only buffers stand between a port and its register.
  set port_offsets {}
  set scan_offsets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk ring_clk scan_en scan_mode rst_n ring_rst_n}} continue
    if {[$bterm getSigType] eq "CLOCK"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
      set name [string map {\\ {}} [$inst getName]]/CLK
      if {![dict exists $register_pins $name]} continue
      set offset [expr {[dict get $register_pins $name] - $mean}]
      if {[string match scan_* [$bterm getName]]} {
        lappend scan_offsets $offset
      } else {
        lappend port_offsets $offset
        if {abs($offset) > 0.3} { lappend far [format "%s %.3f" $name $offset] }
      }
    }
  }
  if {[llength $scan_offsets] > 0} {
    lassign [statistics $scan_offsets] scan_low scan_mean scan_high
    puts [format "%-10s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $clock "scan ends, from mean" \
      [llength $scan_offsets] $scan_low $scan_mean $scan_high [expr {$scan_high - $scan_low}]]
  }
  if {[llength $port_offsets] > 0} {
    lassign [statistics $port_offsets] port_low port_mean port_high
    puts [format "%-10s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $clock "port registers, from mean" \
      [llength $port_offsets] $port_low $port_mean $port_high [expr {$port_high - $port_low}]]
  }
}
foreach line $far {
  puts "port register beyond 0.3 ns: $line"
}
