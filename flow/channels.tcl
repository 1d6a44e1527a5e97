# Channels between facing SRAMs and the spine between the columns, found from the placed SRAMs

proc sram_instances {block sram_cell} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
      lappend srams $inst
    }
  }
  return $srams
}

# {name left bottom right top} in database units for each channel, an R0 SRAM above and an MX SRAM below
proc channel_boxes {block sram_cell} {
  set srams [sram_instances $block $sram_cell]
  set channels {}
  foreach upper $srams {
    if {[$upper getOrient] ne "R0"} continue
    set top [[$upper getBBox] yMin]
    set left [[$upper getBBox] xMin]
    set right [[$upper getBBox] xMax]
    set bottom ""
    foreach lower $srams {
      set box [$lower getBBox]
      if {[$lower getOrient] ne "MX" || [$box xMin] != $left || [$box yMax] > $top} continue
      if {$bottom eq "" || [$box yMax] > $bottom} {
        set bottom [$box yMax]
      }
    }
    if {$bottom eq ""} continue
    if {[regexp {u_cancel(\d)} [$upper getName] -> pair]} {
      set name cancel$pair
    } elseif {[regexp {u_history(\d)} [$upper getName] -> pair]} {
      set name history$pair[expr {$pair + 1}]
    } else {
      set name [$upper getName]
    }
    lappend channels [list $name $left $bottom $right $top]
  }
  return [lsort -index 0 $channels]
}

# The spine: the core between the two SRAM columns
proc spine_box {block sram_cell} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set left [$core xMin]
  set right [$core xMax]
  foreach sram [sram_instances $block $sram_cell] {
    set box [$sram getBBox]
    if {[$box xMax] <= $middle && [$box xMax] > $left} { set left [$box xMax] }
    if {[$box xMin] >= $middle && [$box xMin] < $right} { set right [$box xMin] }
  }
  return [list spine $left [$core yMin] $right [$core yMax]]
}

# Standard cells counted for area: no fill, decap or tap
proc is_logic_cell {master} {
  return [expr {![$master isBlock] && ![$master isFiller] && ![string match *decap* [$master getName]]
    && ![string match *fill* [$master getName]] && [$master getType] ne "CORE_WELLTAP"}]
}

# {name cell_area row_area} for each region, by cell centre, over the rows inside it
proc region_densities {block regions} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set result {}
  foreach region $regions {
    lassign $region name left bottom right top
    set row_area 0.0
    foreach row $rows {
      set x1 [expr {max([$row xMin], $left)}]
      set x2 [expr {min([$row xMax], $right)}]
      set y1 [expr {max([$row yMin], $bottom)}]
      set y2 [expr {min([$row yMax], $top)}]
      if {$x2 > $x1 && $y2 > $y1} {
        set row_area [expr {$row_area + double($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    lappend result [list $name 0.0 $row_area]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach region $regions {
      lassign $region name left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        lset result $index 1 [expr {[lindex $result $index 1] + double([$box getDX]) * [$box getDY]}]
      }
      incr index
    }
  }
  return $result
}
