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

source [file dirname [info script]]/rc.tcl

# Wire parasitics and the functional constraints. Scan enable and scan mode are left free
# in the flow, so that the shift paths are repaired along with the functional ones.
proc read_constraints {} {
  set_corner_rc {slow fast}
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]

  # Cells that repair never picks: clock gates, the bus holder and the scan flip-flop with set
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
}

# repair_timing can string long chains of single-load buffers on a side path, and legalization
# then spreads them out (23 in one chain cost 0.45 ns). Every buffer of repair_timing's that
# drives only another buffer, behind a buffer that drives only it, is removed by name.
# Buffers of repair_design's stay, since its chains along long wires are wanted.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} continue
    if {![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set driver ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[llength [[$input getNet] getITerms]] != 2} continue
    lappend chained [$inst getName]
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
