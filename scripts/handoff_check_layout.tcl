# Read-back of the abstract and the netlist against the kit's LEF
set views $::env(VIEWS)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$sram_cell.lef
read_lef $views/urx.lef
read_verilog $views/urx.v
link_design urx

# Abstract pins against the netlist's ports
set abstract [[ord::get_db] findMaster urx]
if {$abstract eq "NULL"} {
  error "urx.lef holds no macro urx"
}
set pins {}
set supplies {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supplies "[$mterm getName] [[$box getTechLayer] getName]"
      }
    }
  } else {
    lappend pins [$mterm getName]
  }
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
if {[lsort $pins] ne [lsort $ports]} {
  error "the abstract's [llength $pins] signal pins differ from the netlist's [llength $ports] ports"
}
if {![dict exists $supplies "VDD TopMetal1"] || ![dict exists $supplies "VSS TopMetal1"]} {
  error "the abstract has no VDD and VSS pins on TopMetal1: $supplies"
}

set obstructions {}
foreach box [$abstract getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "abstract [ord::dbu_to_microns [$abstract getWidth]] x [ord::dbu_to_microns [$abstract getHeight]] um,\
  [llength $pins] signal pins, supply pins $supplies, obstructions on [lsort -unique $obstructions]"
puts "netlist [llength [[ord::get_db_block] getInsts]] instances, [llength $ports] ports"
