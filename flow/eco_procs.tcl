# Procedures of the ECO stages (flow/eco.tcl, flow/eco_incremental.tcl): guides, pins and
# neighbourhoods of a routed database, and a timing summary

# The guides that the routed wires were made from
proc saved_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set saved {}
    foreach guide [$net getGuides] {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set guides [$net getName] $saved
  }
  return $guides
}

proc summary {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [format "worst slack %.3f ns, total %.2f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew $capacitance]
}

# Cells in buckets of 20 um, to find the neighbours of a box
proc bucket_cells {block} {
  global buckets bucket_size
  set bucket_size [expr {20 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bucket_size}]} {$i <= [$box xMax] / $bucket_size} {incr i} {
      for {set j [expr {[$box yMin] / $bucket_size}]} {$j <= [$box yMax] / $bucket_size} {incr j} {
        dict lappend buckets $i,$j $inst
      }
    }
  }
}

# Signal nets of every cell within $margin of a box
proc nets_near {xl yl xh yh margin} {
  global buckets bucket_size
  set xl [expr {$xl - $margin}]
  set yl [expr {$yl - $margin}]
  set xh [expr {$xh + $margin}]
  set yh [expr {$yh + $margin}]
  set nets {}
  for {set i [expr {$xl / $bucket_size}]} {$i <= $xh / $bucket_size} {incr i} {
    for {set j [expr {$yl / $bucket_size}]} {$j <= $yh / $bucket_size} {incr j} {
      if {![dict exists $buckets $i,$j]} continue
      foreach inst [dict get $buckets $i,$j] {
        set box [$inst getBBox]
        if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} continue
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
          }
        }
      }
    }
  }
  return $nets
}

# Guides on Metal2 and Metal3 in buckets of 20 um, to find the nets whose wires may pass a point
proc bucket_guides {guide_sets} {
  global guide_buckets bucket_size
  set guide_buckets [dict create]
  foreach guides $guide_sets {
    dict for {name items} $guides {
      foreach item $items {
        lassign $item layer via box
        if {[$layer getName] ni {Metal2 Metal3}} continue
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        for {set i [expr {$xl / $bucket_size}]} {$i <= $xh / $bucket_size} {incr i} {
          for {set j [expr {$yl / $bucket_size}]} {$j <= $yh / $bucket_size} {incr j} {
            dict lappend guide_buckets $i,$j [list $name $xl $yl $xh $yh]
          }
        }
      }
    }
  }
}

proc nets_through {x y} {
  global guide_buckets bucket_size
  set key [expr {$x / $bucket_size}],[expr {$y / $bucket_size}]
  set nets {}
  if {[dict exists $guide_buckets $key]} {
    foreach entry [dict get $guide_buckets $key] {
      lassign $entry name xl yl xh yh
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { lappend nets $name }
    }
  }
  return $nets
}

# Pins of every net, with the master, place and orientation of each pin's cell
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
      lappend terms [$term getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Nets of two or more pins without a wire
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    lappend names [$net getName]
  }
  return $names
}
