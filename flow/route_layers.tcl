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
