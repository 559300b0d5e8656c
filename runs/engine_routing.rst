Engine global routing over the tiles
====================================

Runs engine-4 to engine-6 overflowed in global routing over the tile rows
only (engine-6: 390,657, of it M3 308,537 and M5 80,826), with M7 over the
tiles at about 1% use. This record gives the cause and the fix, measured on
a copy of engine-6's global placement (``5_1_global_place.odb``, RTL
cc3e37e) with four threads and five extra iterations, without Liberty (so
the router saw no clock nets).

Cause
-----

The global router blocks the top layer of its range over a macro that is
obstructed on the layer below it (``extendObstructions`` and
``layerIsBlocked`` in OpenROAD's global router, read in a public copy of
its source; the installed build behaves the same way). The tile's abstract
obstructs M1 to M6 over the whole tile, and the engine's range was M2-M7, so
M7 over the tiles counted as blocked too. Over a tile every vertical layer
of the range (M3, M5, M7) then had no capacity, and every net crossing a
tile row was left as overflow on M3 and M5.

Measured on the database's global-routing grid: on the floorplan, before
the power grid, a cell over ``u_tile0`` had M7 capacity 9 and usage 9 with
the range M2-M7, and usage 5 (nets only) with M2-M8. On the global
placement with M2-M7, all 38,400 cells over ``u_tile0`` were full on M7.

Excluded: obstructions on cut layers or M7 in the abstract (it has M1 to M6
only); the engine's M7 straps (M7 was blocked before the power grid
existed); the M7 tracks (pitch 0.064 um, capacity 9 a cell); the tile's pins
(all 795 on M3 and M5 at the spine-facing edge).

Fix
---

The global router's range now reaches M8 at zero capacity
(``set_engine_routing_layers`` in ``flow/engine/routing.tcl``: signals
M2-M8, adjustment 1.0 on M8), and detailed routing stops at M7
(``-top_routing_layer M7``). No net had a guide on M8 afterwards.

.. list-table::
   :header-rows: 1

   * - Range and adjustment
     - Total overflow
     - M3
     - M5
     - M7
     - Nets with M7 guides
   * - M2-M7, none (the place stage before)
     - 287,867
     - 256,301
     - 31,085
     - 325
     - 647
   * - M2-M8 with M8 at zero capacity
     - 198
     - 27
     - 79
     - 20
     - 3,208
   * - M2-M7, 0.25 (the route stage before)
     - 324,716
     - 284,615
     - 38,592
     - 1,347
     -
   * - M2-M8 with M8 at zero capacity, 0.25 on M2-M7
     - 4,470
     - 3,277
     - 909
     - 197
     -

The remaining overflow lies over the tiles, where M7 is the only vertical
layer left. The global route took 4 min 25 s instead of 7 min 1 s.
