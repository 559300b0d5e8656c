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

Run engine-10: the first routed engine
--------------------------------------

On run engine-10's clock tree (engine-9's placement, RTL 97e789c, views of
the routed tile tile-6) global routing left 39,592 of overflow (7,697 at
placement): the tree, its 18,208 hold buffers and 128 clock gates added
about 24,000 cells. Two attempts at the stage were stopped and changed:

* with 50 extra iterations and no ``-allow_congestion`` the router would
  have run over an hour and then stopped the stage; and once its iterations
  left overflow it dropped the tree builder's non-default rule from one
  clock net (GRT-0273) and started them again, about 30 minutes a round.
  The stage now takes the rules off the 295 clock nets that had one, allows
  the overflow and bounds the iterations to five;
* setup repair on the global-route parasitics (-436.4 ps at SS, 735
  endpoints; hold -203.4 ps at FF) made no step in eight minutes. This
  first pass routes without it; the timing goes to an ECO on the routed
  database.

On the global-route parasitics before detailed routing: setup -393.3 ps
(TNS -60.6 ns) and hold -174.2 ps at SS, setup -2.0 ps and hold -206.0 ps
(TNS -39.9 ns) at FF.

Detailed routing was bounded to one pass (``ENGINE_ROUTE_END_ITER=0``,
14 threads, 44 minutes for the pass and 56 for the stage, 28.6 GB at the peak), so that the engine reaches
its GDS and a first sign-off verdict: 163,709 markers after it (the router's
report lists 10,000 at most of a kind: metal spacing, end-of-line keep-out,
shorts, cut spacing and rechecks at that cap, 5,071 end-of-line spacing,
2,668 cut shorts, 107 corner spacing), no antenna violation. On extracted
parasitics: setup -525.1 ps (TNS -103.0 ns) and hold -193.4 ps at SS, setup
-129.3 ps and hold -201.2 ps (TNS -31.0 ns) at FF. The clock arrivals read
161 to 646 ps at the clock pins with timing checks (tiles 161 to 263 ps,
memories 300 to 470 ps); some of the extracted nets, whose names carry
brackets, were not found again when the SPEF was read back (STA-1650), so
these arrivals are not yet to be trusted. Finishing (``make engine-final``)
filled the rows and streamed a 683.6 MB GDS with the tile's GDS in it; the
four memory abstracts stay empty cells.

``doc/engine_routed_congestion.png`` (``make engine-routed-picture``) is the
routed database under OpenROAD's "Routing Congestion" heat map. The GUI
warned (GUI-0066) that the map had not been populated when the image was
requested, so the picture is not yet confirmed as the router's congestion;
it shows the tile rows fully used and the spine's middle and the
north-south channels as the busiest places outside them.

Checks of the project's own on run engine-10: ``make cell-checks-engine``
passes (SLVT 23,266 of 115,784 cells, 20.1%; at most 12 loads a register);
``make check-targets-engine`` on the finished database passes (die 750.276 x
443.070 um, tiles R0/MX in two rows at a pitch of 148.554 um, 6,360 tile pins
facing the spine, channels 10.71 to 10.85 um). ``make flat-timing`` read the
routed engine and the routed tile (run tile-6) into sta and stopped before
timing at both corners: 2,593 of the engine's drivers are partly annotated
(53,606 SPEF warnings), because ``clock_buffer_at`` and the delay chains of
``flow/engine/clock_trunk.tcl`` give a buffer and the net it drives one name
(``clkdelay_1995`` is both), and SPEF's ``instance:pin`` and ``net:node``
forms cannot tell them apart when the file is read back.

Finishing again with distinct names, and flat timing (run engine-10)
--------------------------------------------------------------------

``flow/engine/final.tcl`` now renames, on the routed database and before the
filler, every net that shares its name with an instance (2,632 on run
engine-10, all from the clock stage) and the two nets and two instances of
the clock gates that timing repair after the tree had cloned under names with
an unescaped hierarchy divider (``clone_1_u_loader/u_port/u_head_gate/u_cell``,
whose first part is no module instance). It then extracts the finished engine
and writes ``6_final.spef``, which flat timing, the views and the hand-off
read. ``flow/finish/names.tcl`` holds the renaming; the clock stage now names
each buffer's net ``<buffer>_n``, so that a new tree needs none of it. The
stage took 8 minutes at eight threads; the GDS is unchanged in size
(683.6 MB).

``make flat-timing`` then read the finished engine and the routed tile
(run tile-6) with every driver annotated (0 partially annotated, 0 SPEF
warnings) and timed both corners (1,111 s and 1,000 s, 10.5 and 11.3 GB at the peak):

.. list-table::
   :header-rows: 1

   * - Flat, run engine-10 with tile-6
     - SS (setup)
     - FF (hold)
   * - Worst slack, ``clk``
     - -384.4 ps, TNS -84.5 ns, 1,699 endpoints
     - -187.8 ps, TNS -41.2 ns, 1,690 endpoints
   * - Worst path
     - ``u_tile0/out_valid`` into merge-tree gate copy ``u_cell_32``
     - tile 0 to top registers (-100.6 ps across the boundary)
   * - Top registers' clock pins
     - 578.0 to 898.6 ps
     - 403.2 to 717.5 ps
   * - Memories
     - 598.1 to 719.2 ps
     - 410.1 to 541.5 ps
   * - Tile flops (u_tile0 to u_tile7)
     - 620.0 to 733.5 ps
     - 424.9 to 542.3 ps
   * - Insertion (limit 600 ps)
     - 898.6 ps, fail
     - 717.5 ps, fail
   * - Skew (limit 100 ps)
     - 320.7 ps, fail
     - 314.3 ps, fail

The latest clock pin at both corners is a feeder register,
``u_sequencer/u_kv/g_feeder[2].own[137]``; on placement parasitics after
the tree the top's pins had reached at most 660 ps. Across the tile boundary
the worst setup is from tile 0 into the merge tree (-384.4 ps) and from the
sequencer's scalar registers into tile 0 (-138.2 ps). Reports:
``build/flat_timing/slow.txt`` and ``fast.txt``; excerpt
``runs/excerpts/engine_10_flat_timing.txt``.
