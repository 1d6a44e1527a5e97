# Clock skew after global route, before detailed routing (base revision, CLOCK_SKEW_MARGIN set)
#
# On the base at the RTL of commit 5edb35e the global route stage's repair left receive unit 2's
# FFE tap update at -0.68 ns (run W), and the routed database at -0.52 ns extracted (run X), with
# the same path's slack spent in the clocks: the launching delta and tap_base registers hang behind
# the tree builder's clock_delay buffers and the tap registers behind clock gates that arrive
# early. The ECO stage's repair did not shorten the path (RSZ-0075 on the carry's drivers), and the
# incremental ECO's clock steps met it on run X's ECO database only at the cost of routing
# sessions that left nets without wires (runs Y and Z). Here the same steps go in before any
# detailed wire exists, so that the detailed-route stage routes them with everything else:
# launching registers of the paths under the margin clocked earlier, the clock gates of their
# failing capture registers later (flow/clock_steps.tcl), then hold repair at both corners, the
# new cells legalized with every other cell locked, and every net routed again by the global router.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/clock_steps.tcl
source [file dirname [info script]]/clock_skew_procs.tcl
read_db $build/global_route.odb
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}
set ::clock_tree_built 1
read_constraints
set_global_route_rc {slow fast}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set margin $::env(CLOCK_SKEW_MARGIN)

set report [open $build/clock_skew.rpt w]
# A global route of the stage's database with the global route stage's layers and iterations,
# for the estimate that picks the paths. No repair runs in this session after the steps: with the
# steps' changes made, the estimate read a worst slack of -22.2 ns where no path was under
# -0.23 ns, and the next repair stopped with EST-0104 (inconsistent parasitics state), with the
# estimate live in the global router's incremental mode, with it read back from SPEF outside that
# mode, and after a full global route and estimate of the changed design in the same session.
remove_fillers
global_route_layers
pin_access
full_global_route "global route" clock_skew_congestion_0.rpt
estimate_parasitics -global_routing
note "global route: [summary]"

if {[sta::worst_slack -max] < $margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  lassign [advance_launch_clocks $margin] bypassed moved
  note "launch clocks: [llength $bypassed] clock_delay buffers taken out, $moved registers moved to their leaf's input net"
  note "capture clock gates: [delay_capture_gates $margin]"

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The clock_delay buffers taken out, and their empty output nets, go before the next route
  foreach buffer $bypassed {
    odb::dbInst_destroy $buffer
  }
  foreach net [$block getNets] {
    if {[string match clock_delay_net_* [$net getName]]
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  note "cells added or resized: $changed"

  # The changed design is routed and repaired in a session of its own
  # (flow/clock_skew_repair.tcl), which starts from the database as the global route stage does
  write_db $build/clock_skew_steps.odb
  close $report
  exec openroad -no_splash -exit -threads $::env(THREADS) [file dirname [info script]]/clock_skew_repair.tcl >@ stdout 2>@ stderr
  exit
}
note "nothing under the margin of $margin ns"
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/clock_skew.odb

# Functional mode as sign-off sees it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
note "func: [summary]"
close $report
set report $build/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
