# Copies of a placed database for the floorplan comparison: unchanged, one SRAM moved, one pin moved
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT_DIR)

write_db $out/copy.odb

# One site east
set sram NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_cancel0\W+u_coef_ram0} [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq "NULL"} {
  error "no SRAM u_cancel0.u_coef_ram0"
}
set status [$sram getPlacementStatus]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + round(0.48 * $dbu)}] $y
$sram setPlacementStatus $status
write_db $out/sram_moved.odb
puts "moved SRAM [$sram getName]"

$sram setPlacementStatus PLACED
$sram setLocation $x $y
$sram setPlacementStatus $status

# One track south
set bterm [$block findBTerm {tx_sym[0]}]
if {$bterm eq "NULL"} {
  error "no pin tx_sym\[0\]"
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.42 * $dbu)}]
set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
write_db $out/pin_moved.odb
puts "moved pin [$bterm getName]"
