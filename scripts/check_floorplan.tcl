# Floorplan check: the placed design and the flow settings against the floorplan targets
source [file dirname [info script]]/../flow/channels.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

set target_utilization [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : 0.52}]
set utilization_tolerance 0.03
set density_tolerance 0.15
set halo_x [expr {round(10.0 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Settings
if {$::env(UTILIZATION) != $target_utilization} {
  fail "flow utilization setting $::env(UTILIZATION), target $target_utilization"
}
set signal_layers [split $::env(SIGNAL_LAYERS) -]
if {[lindex $signal_layers end] ne "Metal5" || [lindex $signal_layers 0] ni {Metal1 Metal2}} {
  fail "signal layers $::env(SIGNAL_LAYERS), expected Metal1 or Metal2 to Metal5"
}

# SRAMs: twelve, fixed, inside the core, in facing pairs around six channels
set core [$block getCoreArea]
set srams [sram_instances $block $sram_cell]
if {[llength $srams] != 12} {
  fail "[llength $srams] SRAMs, expected 12"
}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "SRAM [$sram getName] is [$sram getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "SRAM [$sram getName] lies outside the core"
  }
  if {[$sram getOrient] ni {R0 MX}} {
    fail "SRAM [$sram getName] is [$sram getOrient], expected R0 or MX"
  }
}
foreach sram $srams {
  foreach other $srams {
    if {$other eq $sram} break
    set a [$sram getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "SRAMs [$sram getName] and [$other getName] overlap"
    }
  }
}
set channels [channel_boxes $block $sram_cell]
set expected {cancel0 cancel1 cancel2 cancel3 history01 history23}
if {[lmap channel $channels {lindex $channel 0}] ne $expected} {
  fail "channels [lmap channel $channels {lindex $channel 0}], expected $expected"
}
foreach sram $srams {
  set box [$sram getBBox]
  set faced 0
  foreach channel $channels {
    lassign $channel name left bottom right top
    if {[$box xMin] != $left} continue
    if {([$sram getOrient] eq "R0" && [$box yMin] == $top) || ([$sram getOrient] eq "MX" && [$box yMax] == $bottom)} {
      set faced 1
      set pair [string index $name end]
      if {[string match cancel* $name] && ![regexp "u_cancel$pair\\W+u_coef_ram\[01\]" [$sram getName]]} {
        fail "SRAM [$sram getName] faces channel $name"
      }
    }
  }
  if {!$faced} {
    fail "SRAM [$sram getName] has its pins toward no channel"
  }
}

# Halos: no row within them, so no legal place for a cell
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      fail "row [$row getName] enters the halo of [$sram getName]"
    }
  }
}

# Utilization and region densities
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[is_logic_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy] / $um2 - $sram_area)}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.3f, target %.2f" $utilization $target_utilization]
}
set spine [spine_box $block $sram_cell]
foreach region [region_densities $block [concat $channels [list $spine]]] {
  lassign $region name area rows
  set density [expr {$rows > 0 ? $area / $rows : 0}]
  # A history channel is sized for the wires between its two SRAMs and the spine, not for
  # its cells, so only its upper bound applies there.
  if {$density - $utilization > $density_tolerance
      || (![string match history* $name] && $utilization - $density > $density_tolerance)} {
    fail [format "%s density %.3f against utilization %.3f" $name $density $utilization]
  }
}

# Pins: edge and place along it, on Metal2 to Metal5
set die [$block getDieArea]
set history [lsearch -inline -index 0 $channels history01]
lassign $spine name spine_left spine_bottom spine_right spine_top
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name is on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      switch -glob $name {
        tx_* - ring_* { set expected west }
        adc_* { set expected south }
        dec_* { set expected east }
        default { set expected north }
      }
      if {$edge ne $expected} {
        fail "port $name on the $edge edge, expected $expected"
      } elseif {$edge in {west east} && $history ne ""
                && ($y < [lindex $history 2] + $halo_y || $y > [lindex $history 4] - $halo_y)} {
        fail "port $name lies outside the history channel"
      } elseif {$edge in {north south} && ($x < $spine_left + $halo_x || $x > $spine_right - $halo_x)} {
        fail "port $name lies outside the spine"
      }
    }
  }
}

# Supply: no TopMetal2, and no Metal5 strap over a channel
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        fail "$net has a TopMetal2 shape"
      }
      if {$layer ne "Metal5" || [$box getWireShapeType] ne "STRIPE"} continue
      foreach channel $channels {
        lassign $channel name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          fail "$net Metal5 strap over channel $name"
        }
      }
    }
  }
  set pin_layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "TopMetal1"} {
    fail "$net pins on [lsort -unique $pin_layers], expected TopMetal1"
  }
}

# Supplies: every supply pin on a net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
