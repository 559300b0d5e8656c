Runs engine-34 and engine-35: guides out of the tiles, and a late select for res_ready
======================================================================================

Guides inside the tiles (run engine-34)
---------------------------------------

All 16 router markers of run engine-30 lay on five nets, and each on a
horizontal global-route step inside a tile. The tiles obstruct M1 to M6,
and M7 over them is vertical, so such a step has no capacity; the global
router, which runs with congestion allowed, still left 10 of them, and
detailed routing drew them on M6 through the tile's obstruction and its
M6 supply pins:

======================  ============================  ==========================
Net                     Tile, place                   Cause in the guides
======================  ============================  ==========================
``net9189``             0, west edge to 16 um in      M2 run across the tile
``kv_read_data[725]``   2, 9.6 um above south edge    M6 jog between M7 columns
``kv_read_data[1222]``  4, south edge                 M6 jog, columns swapped
``net2642``             4, south edge                 same row as above
``dk1_rdata[120]``      6, 0.5 um inside east edge    M4 branch off an M7 trunk
======================  ============================  ==========================

No power strap of the engine lies in those windows, the tile's pins have
access points (``#macroNoAp = 0``), and none of the five nets uses a tile
pin. Commit 60cbeda makes the global-route stage move each such run to the
first gcell row wholly above or below the tile, extend the vertical guides
at its ends (M7 over the tile) and add the via guides, and report the runs
moved and left. Applied in memory to engine-30's global route it moved 10
runs and left none.

Run engine-34 is engine-33's global-route stage again with that change
(engine-33's clock-tree database, 3 threads): 9 runs moved, none left,
overflow 2,248 and slack unchanged (-119.1 ps, TNS -20.22 ns). It was not
routed in detail, so the fix is not yet shown by the router.

Where engine-33's TNS lay
-------------------------

A report of every failing setup endpoint of engine-33 at SS (global-route
parasitics, 630 endpoints) put 81% of the TNS on the result arbiter's
``res_data`` (246 endpoints) and ``skid_data`` (256), all started at the
``res_ready`` port through about 375 ps of gates and buffers (AND2, OR2,
AOI21, two buffers, OA21). Those registers already sit 8 to 30 ps after
the mean register clock at both corners, inside the 45.5 ps that sign-off
allows registers on port paths, so the clock tree could not lend the time.

Commit 6d865a5 computes both next values of each beat register ahead of
``res_ready`` and lets it choose in ``fab_late_select``, a select module of
its own (inside the arbiter, synthesis folded the choice back into a
register enable). Synthesized alone at SS with an ideal clock, the path
from ``res_ready`` fell from 6 cells and 167 ps to 4 cells and 112 ps.
Yosys ``equiv_induct`` proves all 788 register inputs equal to those of
the previous arbiter; design 14 of 14, bench 16 of 16, coverage 3 of 3
and mutants 2 of 2 (the two known survivors), four-state phases 1 to 5.

Run engine-35
-------------

Run engine-35 is commit 6d865a5 from synthesis with the global route of
60cbeda, 3 threads, on run tile-20's LEF and final views.

==========================  =========================  =========================
Figure                      engine-33                  engine-35
==========================  =========================  =========================
synthesized top cells       78,028                     79,487
place (ideal clock)         -0.3 ps                    +4.7 ps
clock tree: setup SS        -44.5 ps (-2.17 ns)        -4.2 ps (-0.004 ns)
clock tree: hold FF         -4.3 ps                    -4.3 ps
global route: setup SS      -119.1 ps (-20.22 ns)      -103.5 ps (-2.57 ns)
global route: setup FF      +18.0 ps                   +63.8 ps
global route: hold FF       -37.7 ps (-1.45 ns)        -22.3 ps (-0.85 ns)
global route: overflow      2,248                      2,606
tile runs moved             9                          17
==========================  =========================  =========================

No ``res_ready`` path is among the worst any more. The worst are now the
pass controller's ``cfg_scale[7]`` into the ``scale`` pins of tiles 7 and 6
(-103.5 and -98.0 ps: one register drives all eight tiles through five
BUFx16f wire buffers and about 650 ps), the reset copy ``g_logic[8]`` into
an accumulator entry gate (-70.0 ps), the loader's ``head_kind`` into
``group_addr`` and ``write_qd_we`` (-67.8 ps), and the result arbiter's
``dq_ready`` into the dQ1 memory's address (-67.3 ps). The overflow is
mostly on M3 (1,133), M5 (806) and M7 (487); where it lies was not read.
Engine-35 was not routed in detail: the tile's ECO routing held the
memory, and an engine routing takes about two hours.

Run engine-36: a scale copy beside each tile
--------------------------------------------

Commit aab1f8f gives each tile a 32-bit copy of ``cfg_scale``
(``fab_copy_word``), which follows it one edge later; the tiles first load
the scale five edges after the capture (assertion ``a_scale_copy``). Run
engine-36 is that commit from synthesis with the flow of 60cbeda, 3
threads, on run tile-20's LEF and final views (copied aside, since the
tile's views were about to be written again).

======================  ====================  ===================
Figure                  engine-35             engine-36
======================  ====================  ===================
synthesized top cells   79,487                80,031
place (ideal clock)     +4.7 ps               +6.3 ps
clock tree: setup SS    -4.2 ps (-0.004 ns)   -10.3 ps (-0.05 ns)
clock tree: hold FF     -4.3 ps               +1.8 ps
global route: setup SS  -103.5 ps (-2.57 ns)  -97.6 ps (-2.09 ns)
global route: setup FF  +63.8 ps              +46.0 ps
global route: hold FF   -22.3 ps (-0.85 ns)   -27.0 ps (-1.80 ns)
global route: overflow  2,606                 1,974
tile runs moved         17                    2
======================  ====================  ===================

No ``cfg_scale`` path is among the worst. They are the loader's
``head_kind[2]`` into ``group_addr`` (-97.6 ps), the reset copy
``g_logic[8]`` into the accumulator's preload gates (-88.8 ps), the
loader's ``head_key`` into ``write_kv_we`` (-74.7 ps) and the dV1
memory's read data into ``entry_data`` (-69.2 ps). Hold at FF grew from
-0.85 to -1.80 ns of TNS; its endpoints were not read. Engine-36 was not
routed in detail.
