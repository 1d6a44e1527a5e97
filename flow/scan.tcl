# Scan chains stitched by placement: chains 0 to 6 on clk, chain 7 on ring_clk
source [file dirname [info script]]/common.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set inputs [list $iterm] }
    }
    if {$inputs eq ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
    if {[llength $inputs] != 1} { return "" }
    set term [lindex $inputs 0]
  }
  return ""
}

# Scan flip-flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flip-flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Serpentine order over horizontal strips. Strips run east to west because Metal5 crosses
# the SRAM columns and nothing vertical does.
set strip [expr {round(30.24 * $dbu)}]
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain never ends on the first stage of a synchronizer, whose output may be metastable
proc first_stage {inst} {
  return [regexp {u_\w*(sync|reset)\w*\.(meta|stage1)\$} [$inst getName]]
}

# A flip-flop without a reset has its reset pin on a tie cell
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Cut the core domain into seven chains of nearly equal length
set chains {}
set core_flops [serpentine [dict get $domains clk] $strip]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $domains ring_clk] $strip]

# Stitch: scan_in to the first flip-flop, each Q to the next SCD, the last Q to scan_out.
# Synthesis drives each scan_out through a buffer from a tie cell; that buffer goes.
set report [open $build/scan.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
set index 0
foreach flops $chains {
  # The last flip-flop of a chain drives scan_out in functional mode too, so it must have a
  # reset, or scan_out stays unknown after reset. The nearest such flip-flop moves to the end.
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    set flop [lindex $flops $last]
    if {[has_reset $flop] && ![first_stage $flop]} break
  }
  set flops [concat [lreplace $flops $last $last] [list $flop]]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$flop getName]"]
      [$flop findITerm Q] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    set buffer [$iterm getInst]
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set tie_net [$term getNet]
        $term disconnect
        if {[llength [$tie_net getITerms]] == 1} {
          set tie [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
          odb::dbInst_destroy $tie
        }
      }
    }
    odb::dbInst_destroy $buffer
  }
  $scan_out disconnect
  odb::dbNet_destroy $old_net
  $scan_out connect $net
  set clock [expr {$index < 7 ? "clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

write_db $build/scan.odb
write_verilog $build/scan.v
