# Libraries, corners and threads shared by the OpenROAD stages
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${sram_cell}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${sram_cell}_fast_1p32V_m55C.lib

# Wire parasitics and the functional constraints. Scan enable and scan mode are left free
# in the flow, so that the shift paths are repaired along with the functional ones.
proc read_constraints {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
