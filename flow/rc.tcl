# Wire parasitics per corner, for the placement and global-route estimates and for extraction.
# Sign-off extracts one set of parasitics and scales its capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, and counts the technology LEF's via resistances (20 ohm a cut on
# Via1 to Via4). The platform's estimate takes 2 ohm a cut, so the estimate here takes the LEF's.
set rc_scales {slow 1.12 fast 0.88 typ 1.0}

proc set_corner_rc {corners} {
  global rc_scales
  set tech [ord::get_db_tech]
  set lines [split [read [set file [open $::env(PLATFORM_DIR)/setRC.tcl]]] \n]
  close $file
  foreach corner $corners {
    set scale [dict get $rc_scales $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      set flags [lsearch -all -inline -regexp $arguments {^-(signal|clock)$}]
      set options [dict create {*}[lsearch -all -inline -not -regexp $arguments {^-(signal|clock)$}]]
      if {[dict exists $options -via]} {
        set ohms [[$tech findLayer [dict get $options -via]] getResistance]
        dict set options -resistance [expr {$ohms / 1000.0}]
      }
      if {[dict exists $options -capacitance]} {
        dict set options -capacitance [expr {[dict get $options -capacitance] * $scale}]
      }
      $command {*}$flags {*}$options -corner $corner
    }
  }
}

# Extracted parasitics, written once and read at each corner with its capacitance scale,
# as a SPEF whose capacitance unit carries the scale
proc read_corner_spef {spef corners} {
  global rc_scales
  foreach corner $corners {
    set scale [dict get $rc_scales $corner]
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}
