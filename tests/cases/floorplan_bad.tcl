# A floorplan that breaks its targets: one SRAM turned away from its channel, one pin on the
# wrong edge, a row in a halo, a Metal5 strap across a channel and a cell cut off its supply
source [file dirname [info script]]/../../flow/channels.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

foreach sram [sram_instances $block $sram_cell] {
  if {[regexp {u_cancel0\W+u_coef_ram0} [$sram getName]]} {
    set bottom [[$sram getBBox] yMin]
    $sram setPlacementStatus PLACED
    $sram setOrient MX
    lassign [$sram getLocation] x y
    $sram setLocation $x [expr {$y + $bottom - [[$sram getBBox] yMin]}]
    $sram setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm {tx_sym[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer Metal2] \
  [expr {[$die xMax] / 2}] [expr {[$die yMax] - 800}] [expr {[$die xMax] / 2 + 200}] [$die yMax]

set history [lsearch -inline -index 0 [channel_boxes $block $sram_cell] history01]
set row [lindex [$block getRows] 0]
odb::dbRow_create $block halo_row [$row getSite] [lindex $history 1] [expr {[lindex $history 4] - 3780}] R0 HORIZONTAL 100 480

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer Metal5] \
  [lindex $history 1] [expr {[lindex $history 2] + 20000}] [lindex $history 3] [expr {[lindex $history 2] + 22000}] STRIPE

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    break
  }
}

write_db $::env(BAD_DB)
