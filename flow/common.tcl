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

# repair_timing -hold stops with RSZ-0064 where it finds no buffer that it may insert on the
# driver's net (run E's global route: 285 endpoints found, 5 buffers inserted, -0.156 ns left at
# scan inputs). Each endpoint still under the margin at either corner gets a delay cell at its
# pin, sized to the shortfall and kept only where its setup slack allows. Returns the count.
proc mend_hold {margin {rounds 3}} {
  global mend_hold_count
  if {![info exists mend_hold_count]} { set mend_hold_count 0 }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    # HOLD_MEND = names reads every endpoint's pin name and slack before the first insertion. The
    # path ends of find_timing_paths point into the timing graph, which insert_buffer changes. Run M
    # stopped with an assertion in OpenSTA's edge table just after its first insertion; that a stale
    # path end caused it is inferred, not shown. The base keeps the former order (paths), with which
    # it was signed off.
    if {[info exists ::env(HOLD_MEND)] && $::env(HOLD_MEND) eq "names"} {
      set ends [lmap end $ends {list [get_full_name [$end pin]] [$end slack]}]
    }
    set changed 0
    foreach end $ends {
      if {[llength $end] == 2} {
        lassign $end pin_name slack
        set pin [get_pins $pin_name]
      } else {
        set pin [$end pin]
        set slack [$end slack]
      }
      set shortfall [expr {$margin - $slack * 1e9}]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} { set setup 1e9 }
      # Delay at the slow corner of each cell, about: the cell goes in only with that much setup slack left
      if {$shortfall > 0.12 && $setup > 1.5} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$shortfall > 0.04 && $setup > 0.8} {
        set cell sg13g2_dlygate4sd1_1
      } elseif {$setup > 0.4} {
        set cell sg13g2_buf_1
      } else {
        puts "mend_hold: [get_full_name $pin] short by [format %.3f $shortfall] ns, setup slack [format %.3f $setup] ns, left"
        continue
      }
      set name [get_full_name $pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      puts "mend_hold: $name short by [format %.3f $shortfall] ns, setup slack [format %.3f $setup] ns, $cell"
      incr mend_hold_count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name mend_hold_$mend_hold_count -net_name mend_hold_net_$mend_hold_count
      incr inserted
      incr changed
    }
    if {$changed == 0} break
  }
  return $inserted
}
