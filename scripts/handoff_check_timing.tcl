# Read-back of one corner's timing model and parasitics with one mode's constraints
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set kit_views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $kit_views $corner] stdcell_view sram_view
read_liberty $::env(PLATFORM_DIR)/lib/$stdcell_view.lib
read_liberty $::env(SRAM_DIR)/lib/${sram_cell}_$sram_view.lib
read_liberty $views/urx_$corner.lib
read_verilog $views/urx.v
link_design urx

# Model pins against the netlist's ports, the supply pins aside
set model_pins {}
foreach pin [get_lib_pins urx_$corner/urx/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
    lappend model_pins [get_name $pin]
  }
}
set ports {}
foreach port [get_ports *] {
  lappend ports [get_name $port]
}
if {[lsort $model_pins] ne [lsort $ports]} {
  error "urx_$corner.lib has [llength $model_pins] pins for the netlist's [llength $ports] ports"
}

# Every driver with a load must be annotated. CTS dummy loads and unused SRAM outputs drive nothing.
read_spef $views/urx_$corner.spef
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    error "urx_$corner.spef has no parasitics for the net that $name drives"
  }
  incr unloaded
}

read_sdc $views/urx_$mode.sdc
puts [format "%s %s: %d ports, %d cells, %d drivers without load or parasitics, setup %.3f ns, hold %.3f ns" \
  $corner $mode [llength $ports] [llength [get_cells *]] $unloaded \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
