# Engine global routing layers

# Set the global router's layers. The router blocks the top layer of its range over a macro that is
# obstructed on the layer below, so with M7 on top it blocked M7 over the tiles (obstructed to M6):
# no vertical layer was left there, and every crossing of a tile row overflowed on M3 and M5 (run
# engine-6: 390,657). The range reaches M8 at zero capacity instead, and detailed routing stops at
# M7. On engine-6's global placement the overflow fell from 287,867 to 198 (runs/engine_routing.rst).
proc set_engine_routing_layers {adjustment} {
  global clock_layers
  set_routing_layers -signal M2-M8 -clock $clock_layers
  if {$adjustment > 0} {
    set_global_routing_layer_adjustment M2-M7 $adjustment
  }
  set_global_routing_layer_adjustment M8 1.0
}
