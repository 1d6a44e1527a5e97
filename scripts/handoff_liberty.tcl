# Timing model and parasitics of the routed block at one corner
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

# Only this corner is loaded. With several, every model gets the slow corner's clock to output.
lassign [dict get $views $corner] stdcell_view sram_view
define_corners $corner
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$stdcell_view.lib
read_liberty -corner $corner $::env(SRAM_DIR)/lib/${sram_cell}_$sram_view.lib
read_db $build/final.odb

# Extracted parasitics, capacitance scaled for the corner
source [file dirname [info script]]/../flow/rc.tcl
set scale [dict get $rc_scales $corner]
exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $build/final.spef > $handoff/urx_$corner.spef
read_spef -corner $corner $handoff/urx_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name urx_$corner -cell_name urx $handoff/urx_$corner.lib
