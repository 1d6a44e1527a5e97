# Procedures of the two ECO stages (flow/eco.tcl, flow/eco_incremental.tcl) that the clock skew
# stage does not use

# Buffers that repair made in this session, sized to the span of the pins that they drive:
# repair_design sees no wire on a net that it makes, and in run Y's cycle it put sg13g2_buf_1
# cells on 700 to 1,000 um of wire (load_slew9665, wire9664), which read 1.2 to 1.33 ns of slew
# against the limit of 1.00 once routed and extracted. Over 150 um a buffer is at least
# sg13g2_buf_4, over 400 um sg13g2_buf_8. Returns the number resized.
proc size_new_buffers {masters} {
  set db [ord::get_db]
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]]} continue
    set rung [lsearch $ladder [[$inst getMaster] getName]]
    if {$rung < 0} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set need [expr {$span > 400 ? 3 : ($span > 150 ? 2 : 0)}]
    if {$rung < $need} {
      $inst swapMaster [$db findMaster [lindex $ladder $need]]
      incr resized
    }
  }
  return $resized
}

# Nets whose guides on Metal2 or Metal3 overlap a box: those whose wires may pass over a cell
proc nets_over {xl yl xh yh} {
  global guide_buckets bucket_size
  set nets [dict create]
  for {set i [expr {$xl / $bucket_size}]} {$i <= $xh / $bucket_size} {incr i} {
    for {set j [expr {$yl / $bucket_size}]} {$j <= $yh / $bucket_size} {incr j} {
      if {![dict exists $guide_buckets $i,$j]} continue
      foreach entry [dict get $guide_buckets $i,$j] {
        lassign $entry name gxl gyl gxh gyh
        if {$gxh < $xl || $gxl > $xh || $gyh < $yl || $gyl > $yh} continue
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}
