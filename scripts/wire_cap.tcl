# Wire and pin capacitance of every signal net at the slow corner, one line a net:
#   name wire_fF pin_fF half_perimeter_um pins
# DB is a database; with SPEF the extracted parasitics are read (at the corner's scale), else the
# global-route estimate is taken, with the global-route stage's layer capacitances unless
# PLATFORM_RC is set. Used by scripts/fit_layer_cap.py (runs/estimate_calibration.rst).
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/route_layers.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)]} {
  read_corner_spef $::env(SPEF) {slow fast}
} else {
  if {![info exists ::env(PLATFORM_RC)]} { set_global_route_rc {slow fast} }
  estimate_parasitics -global_routing
}
set corner [sta::find_scene slow]
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set count 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
  set box [$dbnet getTermBBox]
  puts $out [format "%s %.4f %.4f %.3f %d" $name [expr {[$net wire_capacitance $corner max] * 1e15}] \
    [expr {[$net pin_capacitance $corner max] * 1e15}] [expr {([$box dx] + [$box dy]) / 1000.0}] \
    [llength [$dbnet getITerms]]]
  incr count
}
close $out
if {$count == 0} { error "no signal nets written" }
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "func: worst slack %.3f ns, total %.2f ns, hold %.3f ns" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
