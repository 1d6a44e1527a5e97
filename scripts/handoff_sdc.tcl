# Constraints of one mode as OpenSTA reads them on the routed block
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/${sram_cell}_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/${sram_cell}_fast_1p32V_m55C.lib
read_db $::env(BUILD)/final.odb
read_spef -corner slow $handoff/urx_slow.spef
read_spef -corner fast $handoff/urx_fast.spef

# The port budgets take the register nearest the mean clock arrival at both corners as reference
set ::clock_tree_built 1
read_sdc constraints/urx_$mode.sdc
write_sdc -no_timestamp $handoff/urx_$mode.sdc
