# Clock steps for paths that repair can not shorten: launching registers clocked earlier, capture
# clock gates clocked later. Used by the base revision's clock skew stage after global route
# (flow/clock_skew.tcl) and by the incremental ECO (flow/eco_incremental.tcl).

# The highest number among the capture delay cells already in the design, so that new names go on
# from those of earlier steps
proc capture_delay_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^capture_delay_([0-9]+)$} [$inst getName] -> number] && $number > $count} {
      set count $number
    }
  }
  return $count
}

# The cell that drives the net on an instance's pin
proc clock_driver {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return NULL }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  return [$driver getInst]
}
proc load_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

# Whether every register that a clock net drives has 0.5 ns or more of setup slack at its data
# input, so that its clock may come earlier
proc inputs_have_room {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm D] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 0.5e-9} { return 0 }
  }
  return 1
}

# Launch clocks earlier: the register that starts the worst path to an endpoint under $margin,
# where its own input has 0.5 ns or more, either loses the clock_delay buffer in front of its
# leaf buffer (where that buffer drives the leaf alone and every register of the leaf has that
# room), or moves from its leaf to the leaf's input net (where that net drives fewer than 8 pins,
# the cells' fanout limit). A buffer taken out is
# only disconnected here: it is deleted after the global router's incremental mode ends, since
# remove_buffers inside that mode stopped a session (GRT-0703). Returns the list of such buffers
# and the number of registers moved.
proc advance_launch_clocks {margin {rounds 8}} {
  set bypassed {}
  set moved 0
  for {set round 0} {$round < $rounds} {incr round} {
    set starts [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set start ""
      foreach pin [[$end path] pins] {
        if {$pin ne "NULL" && [string match */CLK [get_full_name $pin]]} { set start $pin }
      }
      if {$start ne ""} {
        dict set starts [get_full_name [$start instance]] [$start instance]
      }
    }
    set changed 0
    dict for {name cell} $starts {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} continue
      set input_slack [get_property [get_pins $name/D] slack_max]
      if {$input_slack eq "" || $input_slack eq "INF" || $input_slack < 0.5e-9} continue
      set leaf [clock_driver $inst CLK]
      if {$leaf eq "NULL" || ![string match clkbuf_* [$leaf getName]]
          || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
      set above [clock_driver $leaf A]
      if {$above ne "NULL" && [string match clock_delay_* [$above getName]]
          && [load_count [[$above findITerm X] getNet]] == 1
          && [inputs_have_room [[$leaf findITerm X] getNet]]} {
        set net [[$above findITerm A] getNet]
        [$above findITerm X] disconnect
        [$above findITerm A] disconnect
        set term [$leaf findITerm A]
        $term disconnect
        $term connect $net
        lappend bypassed $above
        incr changed
        continue
      }
      set net [[$leaf findITerm A] getNet]
      if {[load_count $net] < 8} {
        set term [$inst findITerm CLK]
        $term disconnect
        $term connect $net
        incr moved
        incr changed
      }
    }
    puts "advance_launch_clocks: round [expr {$round + 1}], [dict size $starts] startpoints, $changed changes"
    if {$changed == 0} break
  }
  return [list $bypassed $moved]
}

# Capture clocks later: a register under $margin at an input, clocked by a clock gate whose
# registers launch with 0.5 ns or more to spare, gets the gate's clock later. Where the cell in
# front of the gate drives the gate alone and stands in the ladder below, it steps up one rung
# (sg13g2_buf_4, sg13g2_dlygate4sd1_1 and 4sd2_1 share one footprint, 4sd3_1 is 0.48 um wider);
# otherwise a new sg13g2_dlygate4sd1_1 goes in front of the gate, placed on it for legalization.
# Up to three rounds. Returns the counts of steps and new cells.
proc delay_capture_gates {margin {rounds 3}} {
  set capture_count [capture_delay_count]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set steps 0
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set gates [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set pin [$end pin]
      if {[get_property $pin direction] ne "input"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
      set gate [clock_driver $inst CLK]
      if {$gate eq "NULL" || ![string match *lgcp* [[$gate getMaster] getName]]} continue
      dict set gates [$gate getName] $gate
    }
    set changed 0
    dict for {name gate} $gates {
      # The gate's registers must have room on the paths that they launch
      set room 1
      foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set q [[$term getInst] findITerm Q]
        if {$q eq "NULL"} continue
        set q_slack [get_property [get_pins [[$term getInst] getName]/Q] slack_max]
        if {$q_slack ne "" && $q_slack ne "INF" && $q_slack < 0.5e-9} { set room 0 }
      }
      if {!$room} continue
      set front [clock_driver $gate CLK]
      if {$front eq "NULL"} continue
      set rung [lsearch $ladder [[$front getMaster] getName]]
      if {([string match clock_delay_* [$front getName]] || [string match capture_delay_* [$front getName]])
          && [load_count [[$front findITerm X] getNet]] == 1 && $rung >= 0} {
        if {$rung < [llength $ladder] - 1} {
          $front swapMaster [$db findMaster [lindex $ladder [expr {$rung + 1}]]]
          incr steps
          incr changed
        }
        continue
      }
      # A new cell in front of the gate, made in the database (insert_buffer legalizes each new
      # cell on its own, which stopped a session that had not placed: SIGFPE in pointOffMacro)
      incr capture_count
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] capture_delay_$capture_count]
      set net [odb::dbNet_create $block capture_delay_net_$capture_count]
      $net setSigType CLOCK
      set clock_term [$gate findITerm CLK]
      set clock_net [$clock_term getNet]
      $clock_term disconnect
      $clock_term connect $net
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm X] connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr changed
    }
    puts "delay_capture_gates: round [expr {$round + 1}], [dict size $gates] gates, $changed changes"
    if {$changed == 0} break
  }
  return "$steps steps up the ladder, $inserted cells added"
}
