# Scan chains of a urx gate netlist, traced from scan_in through the SCD and Q pins to scan_out
#
# usage: tclsh trace_chains.tcl NETLIST PLUSARGS_FILE [CHAIN_REPORT]

lassign $argv netlist plusargs_file chain_report
set chains 8
set errors 0

proc error_line {message} {
  puts "ERROR $message"
  incr ::errors
}

# Netlist statements
set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text

proc net_name {text} {
  return [string trim [string trimleft [string trim $text] \\]]
}

# Loads and drivers of every net. A pin name tells its direction, which holds for the
# cells that can sit on a scan path or clock path of this design.
set output_pins {Q Q_N X Y GCLK L_HI L_LO}
set cell_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+(?:\s+\[\d+\])?)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    set left [net_name $left]
    set right [net_name $right]
    lappend loads($right) [list assign $left]
    set driver($left) [list assign $right]
    continue
  }
  if {![regexp {^(?:endmodule\s+)?(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance body]} continue
  if {$cell in {module input output wire inout reg}} continue
  set instance [net_name $instance]
  set type($instance) $cell
  incr cell_count
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set net [net_name $net]
    if {$net eq "" || [string match "\{*" $net]} continue
    set pins($instance,$pin) $net
    if {$pin in $output_pins} {
      set driver($net) [list $instance $pin]
    } else {
      lappend loads($net) [list $instance $pin]
    }
  }
}
if {$cell_count == 0} {
  error_line "no cells in $netlist"
}

proc is_scan_flop {instance} {
  return [string match sg13g2_sdf* $::type($instance)]
}

# Cells that pass a signal through unchanged or inverted, and the output pin
proc pass_through {cell} {
  if {[regexp {^sg13g2_(buf|dlygate|dlyg)} $cell]} { return {X 0} }
  if {[regexp {^sg13g2_inv_} $cell]} { return {Y 1} }
  return ""
}

# Scan data pins and scan_out ports reached from a net through buffers, inverters and assigns
proc reach {net parity} {
  set found {}
  if {[regexp {^scan_out\[(\d+)\]$} $net -> port]} {
    lappend found [list port $port $parity]
  }
  if {![info exists ::loads($net)]} { return $found }
  foreach load $::loads($net) {
    lassign $load instance pin
    if {$instance eq "assign"} {
      set found [concat $found [reach $pin $parity]]
    } elseif {[is_scan_flop $instance]} {
      if {$pin eq "SCD"} { lappend found [list flop $instance $parity] }
    } else {
      set through [pass_through $::type($instance)]
      if {$through ne "" && $pin eq "A" && [info exists ::pins($instance,[lindex $through 0])]} {
        set found [concat $found [reach $::pins($instance,[lindex $through 0]) [expr {$parity ^ [lindex $through 1]}]]]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[regexp {^(clk|ring_clk)$} $net]} { return $net }
    if {![info exists ::driver($net)]} { return "" }
    lassign $::driver($net) instance pin
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    set cell $::type($instance)
    if {[regexp {gcp_} $cell]} {
      set input CLK
    } elseif {[pass_through $cell] ne ""} {
      set input A
    } else {
      return ""
    }
    if {![info exists ::pins($instance,$input)]} { return "" }
    set net $::pins($instance,$input)
  }
  return ""
}

proc driver_text {net} {
  if {![info exists ::driver($net)]} { return "nothing" }
  lassign $::driver($net) instance pin
  if {$instance eq "assign"} { return "an assign from $pin" }
  set through [pass_through $::type($instance)]
  if {$through ne "" && [info exists ::pins($instance,A)]} {
    return "$::type($instance) $instance from [driver_text $::pins($instance,A)]"
  }
  return "$::type($instance) $instance"
}

# Walk each chain
set on_chain [dict create]
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set net "scan_in\[$chain\]"
  set parity 0
  set flops {}
  set ended 0
  while {!$ended} {
    set found [reach $net $parity]
    set next [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    set where [expr {[llength $flops] == 0 ? "scan_in\[$chain\]" : "Q of [lindex $flops end]"}]
    if {[llength $next] == 0 && [llength $ports] == 0} {
      error_line "chain $chain: $where reaches no scan data pin and no scan_out, after [llength $flops] flip-flops;\
        scan_out\[$chain\] is driven by [driver_text scan_out\[$chain\]]"
      break
    }
    if {[llength $next] + [llength $ports] > 1} {
      error_line "chain $chain: $where forks to [llength $next] scan data pins and [llength $ports] ports"
      break
    }
    if {[llength $ports] == 1} {
      lassign [lindex $ports 0] - port parity
      if {$port != $chain} {
        error_line "chain $chain ends at scan_out\[$port\]"
      }
      set ended 1
      break
    }
    lassign [lindex $next 0] - flop parity
    if {[dict exists $on_chain $flop]} {
      error_line "chain $chain: $flop is reached a second time (already on chain [dict get $on_chain $flop])"
      break
    }
    dict set on_chain $flop $chain
    lappend flops $flop
    if {[clock_port $pins($flop,CLK)] ne $clock} {
      error_line "chain $chain: $flop is clocked from '[clock_port $pins($flop,CLK)]', not $clock"
    }
    if {![info exists pins($flop,Q)]} {
      error_line "chain $chain: $flop has no Q net"
      break
    }
    set net $pins($flop,Q)
  }
  if {$ended && [llength $flops] == 0} {
    error_line "chain $chain: scan_in\[$chain\] reaches scan_out\[$chain\] without a flip-flop"
  }
  lappend lengths [llength $flops]
  lappend inversions $parity
  puts [format "chain %d %-8s length %5d  inverted %d  %s" $chain $clock [llength $flops] $parity \
    [expr {$ended ? "complete" : "broken"}]]
}

# Every scan flip-flop is on a chain
set unchained {}
foreach instance [array names type] {
  if {[is_scan_flop $instance] && ![dict exists $on_chain $instance]} { lappend unchained $instance }
}
puts "scan flip-flops [expr {[dict size $on_chain] + [llength $unchained]}], on chains [dict size $on_chain]"
if {[llength $unchained] > 0} {
  error_line "[llength $unchained] scan flip-flops on no chain, such as [lrange [lsort $unchained] 0 2]"
}

# Lengths against the flow's chain report
if {$chain_report ne ""} {
  set file [open $chain_report]
  set reported {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} { dict set reported $chain $length }
  }
  close $file
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $reported $chain]} {
      error_line "chain $chain missing from $chain_report"
    } elseif {[dict get $reported $chain] != [lindex $lengths $chain]} {
      error_line "chain $chain: $chain_report gives [dict get $reported $chain] flip-flops, the netlist [lindex $lengths $chain]"
    }
  }
}

# Chain lengths for the simulation
set file [open $plusargs_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file "+length$chain=[lindex $lengths $chain] +invert$chain=[lindex $inversions $chain]"
}
close $file
exit [expr {$errors > 0}]
