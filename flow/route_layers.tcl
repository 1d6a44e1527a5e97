# Layers and adjustments of the global router, for the global route stage and the ECO
proc global_route_layers {} {
  # Metal2 to Metal5 on the cells' grid. The adjustment keeps part of each layer for the
  # detailed router: 0.3 on Metal2 and Metal3, which carry the cells' pins and most short wires,
  # and 0.1 on Metal4 and Metal5, which cross the channels' mouths. With 0.3 on every layer the
  # history channels overflowed on Metal4 (583 after 50 iterations), with 0.1 above Metal3 57
  # (runs/global_route_history_channel.rst).
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1

  # With Metal5 as its top layer the global router gives Metal5 no capacity over the SRAMs,
  # although their LEF obstructs only Metal1 to Metal4, so no net could cross a column. TopMetal1
  # goes on top with no capacity at all, which gives Metal5 its tracks there and puts no guide on it.
  set_routing_layers -signal Metal2-TopMetal1
  set_global_routing_layer_adjustment TopMetal1 1.0
}

# Layer capacitances of the global-route estimate, fitted to extraction. On run F the estimate
# with the platform's figures read wires over 300 um about 1.28 times lighter than the extracted
# ones, and its worst slack was 0.98 ns better than the routed one (runs/estimate_calibration.rst).
# A least-squares fit of each net's extracted wire capacitance to its routed length on each layer
# gives 0.207, 0.214, 0.195 and 0.211 fF/um on Metal2 to Metal5, where the platform has 0.169,
# 0.183, 0.166 and 0.086. The global router puts more of a long net on Metal5 than the detailed
# router does, so the fitted figures read those nets 1.16 times too heavy; six tenths of the way
# from the platform's figures to the fitted ones reads them as extracted (ratio 0.99 over 300 um,
# 0.93 from 100 to 300 um). Short nets stay over-estimated, as the global router counts each in
# GCells. Each corner takes sign-off's capacitance scale on top. Resistances stay the platform's.
proc set_global_route_rc {corners} {
  global rc_scales
  set fitted {Metal2 0.192 Metal3 0.202 Metal4 0.184 Metal5 0.161}
  foreach corner $corners {
    set scale [dict get $rc_scales $corner]
    dict for {layer capacitance} $fitted {
      set line [lsearch -inline -regexp [split [read [set file [open $::env(PLATFORM_DIR)/setRC.tcl]]] \n] \
                  "set_layer_rc -layer $layer "]
      close $file
      regexp {\-resistance\s+(\S+)} $line -> resistance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1e-3 * $scale}] -corner $corner
    }
  }
}
