Tile routing
============

Run tile-6: the tile of commit cc3e37e, from its clock tree (``6_1_cts.odb``:
58,560 cells, 65.0% of the rows, -11.8 ps setup and +8.1 ps hold on
placement parasitics) through ``flow/tile/route.tcl`` on M2-M6 with eight
threads.

Global routing
--------------

Global routing with an adjustment of 0.25 on M2-M6 ended without overflow in
69 s (usage M2 57.5%, M3 48.6%, M4 33.3%, M5 21.6%, M6 23.6%; 441,751 um).
On its parasitics the slow corner read -68.4 ps setup (TNS -2.5 ns) and the
fast corner -5.1 ps hold, against -25.0 ps and +10.0 ps after the clock
stage's own global route and repair: a fresh global route differs from the
one the clock stage repaired on.

Detailed routing, unbounded
---------------------------

The first passes of detailed routing took 24, 35 and 32 minutes and left
27,610, 6,947 and 5,934 markers, using up to 19.6 GB. At that rate the 64
passes of the settings could not end within a working session, and the run
was stopped in its fourth pass; nothing of it was saved.

Why the tile is hard to route: the placer's utilization, counting the one
site of padding on each side of every cell and the pin-density adjustment,
is 80.4% of the core (GPL-0019), so the target density of 0.70 was raised by
the placer itself (GPL-0302), and the density map of the clock-tree database
shows the rows along the north edge, where all 795 signal pins stand, and a
band at three quarters of the width as the densest. A lower target density
cannot be given without a larger core or less padding; the next step is the
marker types of a bounded run, then the tile's size or padding.

Detailed routing, bounded
-------------------------

A second run bounded detailed routing (``TILE_ROUTE_END_ITER=4`` of
``mk/tile_backend.mk``, which the router runs as five passes, 0 to 4; twelve
threads), so that the routed tile, its GDS and its views reach sign-off for
a first verdict with the markers that remain. Its passes left 27,610, 6,947,
5,934, 361 and 51 markers: the fourth and fifth passes, which the unbounded
run never reached, did most of the work, so a bound near ten passes should
converge. The stage took 114 minutes.

The 51 markers: 30 metal spacing, 11 shorts, 8 end-of-line keep-out, one
cut spacing and one end-of-line spacing. On extracted parasitics the slow
corner reads -88.7 ps setup (TNS -4.75 ns) and +21.3 ps hold, the fast
corner +110.2 ps setup and -7.9 ps hold. The clock reaches the flops in
216.2 to 299.2 ps (mean 240.8 ps, 83.0 ps skew). The stage-slack table
(``make stage-slack-tile``) spreads 153.2 ps over stages 1 to 13 against
90 ps, with the lane selects (stage 0, -100.5 ps, from the ``in_seg`` port)
and the dot path's exponent maximum (stage 1, -76.1 ps) the worst. Report
excerpts: ``runs/excerpts/tile_6_route.txt``.

The routing congestion of the finished tile (``doc/tile_routed_congestion.png``,
``PICTURE_MAP="Routing Congestion"`` with ``flow/engine/picture.tcl``) is
highest over the north-west two thirds of the upper half, toward the pin
edge, where the placer's density map was highest too.

ECO on the routed tile, stopped (run tile-7)
--------------------------------------------

``flow/tile/eco.tcl`` (``make tile-eco``) takes run tile-6's routed database
and repairs what its sign-off failed on: it extracts the routed tile in a
session of its own, moves the four port registers that sat 75 to 80 um
from their leaf buffer (58 ps late, 82 ps of clock slew at TT) onto a buffer
from the net one level up, repairs slew, setup (SLVT allowed) and hold,
legalizes only the changed cells, drops the wires of the changed nets, of
the nets on the cells beside them and of the nets at the 51 markers, and
routes again. Run tile-7 (six threads, jemalloc) added 137 cells, resized
128 and swapped 121 in Vt (19 slew buffers, 116 hold buffers); the repair
tools' own estimates before routing read +20.1 ps setup and +5.3 ps hold.
Of the 101 slew misses before it, ``repair_design`` mended 26 nets.

Its routing had 1,595 nets to route again. Pin access took 8.5 minutes and
each pass of the router over the whole tile about 25 minutes; the passes
left 15,416, 3,311 and (at 80% of the third) 2,634 markers, where tile-6's
own passes had gone from 5,934 to 361 to 51 in its last three. The run was
stopped in its third pass to give the machine to the engine's routing, so
no database, extracted timing or sign-off came out of it, and the stage is
not yet in the chain to ``tile-final``. An earlier attempt stopped in its
first pass with DRT-1231 (a pin without access point) on a net it had not
touched; dropping the neighbours' wires is the answer to that.

ECO on the routed tile, stopped again (run tile-8)
--------------------------------------------------

The same stage ran three more times beside the engine's sign-off and made
the same changes as tile-7 (137 cells added, 128 resized, 121 swapped in
Vt, 1,595 nets to route again). A guard that stops it when the machine's
available memory falls under 3 GB, kept to protect the sign-off run,
stopped the first two starts (at 02:16 and 03:19, in pin access and the
router's first pass), and the third (four threads) was stopped at 40% of
the first pass, with 4,993 markers so far, to give the machine to the
engine's global routing. No database came out of it; the stage is still
not in the chain to ``tile-final``.
