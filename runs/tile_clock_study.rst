Tile clock tree: trials of the tree alone (run tile-11's placement)
==================================================================

Trials of the tile's clock tree on a copy of run tile-11's placed database
(``5_place.odb``, RTL of commit 1737518): each builds the tree as
``flow/tile/cts.tcl`` does, legalizes it and reads the slow corner on
placement parasitics with the clock propagated. No repair, global route or
extraction ran, so setup and hold move after them. The trial scripts were
scratch work and are not kept in the repository; each trial took about
three minutes and 2 GB at two threads. The first row reproduces the clock
stage of run tile-11 before its repairs (insertion 212.6 to 277.1 ps).

Why the tree spreads
--------------------

- All 179 clock gates (ICGx1, one level, fed from ``clk``) are clustered by
  the builder as macro sinks, at most four within 50 um, three buffer
  levels deep, and the builder moves each gate to the centre of its
  registers. The 107 ungated registers hang on a branch of their own.
- The large gates (the broadcast register's 576 flops, the dot path's stage
  1 and 2 gates with 464 and 416) take 107 to 131 ps from the gate's clock
  pin to their flops; a 16-flop column-buffer gate about 73 ps.
- The builder pads the shallow branches with whole delay buffers (about
  21 ps each at SS) and overshoots: the column-buffer flops and the ungated
  registers (behind seven buffers at the port, eleven levels) come last,
  at about 265 ps. The scalar and output gates' flops come first
  (194 to 197 ps).
- Every flop is six to eleven buffers below the port, at 21 to 33 ps a
  BUFx12 at SS, which sets the insertion delay.

Trials
------

Slow corner, placement parasitics, tree only; setup with the clock
propagated, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Variant
     - Insertion min / max / mean (ps)
     - Skew (ps)
     - Setup WNS / TNS (ps)
     - Hold WNS FF (ps)
   * - as the flow builds it (BUFx12, ICGx1)
     - 212.6 / 277.1 / 242.9
     - 64.5
     - -61.1 / -84.0
     - -58.9
   * - ``-balance_levels``, or ``-delay_buffer_derate 0.7``
     - the same tree
     - 64.5
     - -61.1 / -84.0
     - -58.9
   * - ``-no_insertion_delay``
     - 134.8 / 273.4 / 229.1
     - 138.6
     - -19.6 / -155.5
     - -62.0
   * - gates ICGx2 (LVT)
     - 202.7 / 257.8 / 232.2
     - 55.1
     - -31.6 / -43.7
     - -48.1
   * - gates ICGx2 (LVT), BUFx16f tree
     - 190.7 / 239.7 / 215.5
     - 49.0
     - -25.6 / -28.8
     - -49.2
   * - the same with a BUFx24 root
     - 204.5 / 245.8 / 223.2
     - 41.3
     - -28.0 / -361.5
     - -48.7
   * - gates ICGx2 (SLVT), BUFx16f tree
     - 186.7 / 239.7 / 211.1
     - 53.0
     - -15.0 / -17.3
     - -50.8

The lane-select to stage-1 path, which loses to skew in run tile-11
(launch about 270 ps, capture about 220 ps after the clock stage's
repairs), reads +11.4 ps on the flow's tree and +24.9 ps on the ICGx2 and
BUFx16f tree in these trials. The worst setup check of the trials is the
clock-gating check from ``in_valid`` into the scalar gate's enable: the
gate's clock arrives about 100 ps before the mean flop, and ICGx1 needs
71.2 ps of setup against 54.7 ps for ICGx2.

Next tile run
-------------

ICGx2 gates and a BUFx16f tree take about 27 ps off the mean insertion and
15 ps off the skew in these trials; the 200 ps insertion budget is still
missed (215.5 ps), and so is a skew that leaves the flat limit room. Not
tried: buffer distances, clustering exponents and ratios, leaf buffers
smaller than the trunk's, removing the builder's overshooting delay
buffers in a scripted step after the tree, and gate cloning as the engine
does it.

Run tile-13: the clock stage with ICGx2 gates and a BUFx16f tree
-----------------------------------------------------------------

The flow's clock stage with the change above (commit after 2eb89c3), from
run tile-11's placed database (copied; its earlier stages not run again),
6 threads beside other runs, 95 minutes. Slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-11 (BUFx12, ICGx1)
     - tile-13 (BUFx16f, ICGx2)
   * - tree alone, placement parasitics: insertion min / max / mean, skew
     - 212.6 / 277.1 / 242.9 ps, 64.5 ps (trial of the same tree)
     - 190.7 / 239.7 / 215.5 ps, 49.0 ps
   * - end of the stage: insertion mean and skew
     - 257.2 ps, 55.7 ps
     - 228.6 ps, 56.4 ps
   * - global-route parasitics before repair: setup SS / hold FF
     - -82.2 ps / (not kept)
     - -48.4 ps (TNS -5.92 ns) / -2.7 ps
   * - global-route parasitics after repair: setup SS / hold FF
     - -31.6 ps (TNS -1.07 ns) / +16.7 ps
     - -14.7 ps (TNS -0.67 ns) / +17.1 ps
   * - cells, SLVT share
     - 63,397, 18.1%
     - 63,382, 17.9%

The mean insertion falls by 28.6 ps at the end of the stage; the plan's
200 ps budget is still missed.

Run tile-13 routed
~~~~~~~~~~~~~~~~~~

The routing stage from that clock stage (``make tile-route``, 12 threads,
commit 024e7e2's flow), then ``tile-final`` from the routed database
(``TILE_FINAL_FROM=route``, no ECO), the views and the picture. Eight
router passes; passes 0 to 2 left 31,929, 9,164 and 7,857 markers and the
last none. Slow corner unless named, extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-11
     - tile-13
   * - routing stage's global route: setup SS
     - -143.8 ps (TNS -2.25 ns)
     - -52.0 ps (TNS -0.54 ns)
   * - routed: setup SS / FF
     - -181.1 ps (TNS -5.03 ns) / -26.9 ps
     - -79.8 ps (TNS -2.12 ns) / +129.3 ps
   * - routed: hold SS / FF
     - +43.1 ps / +13.7 ps
     - +35.7 ps / +13.3 ps
   * - routed: insertion min / max / mean, skew
     - 218.6 / 294.3 / 246.9 ps, 75.7 ps
     - 194.6 / 253.0 / 219.6 ps, 58.4 ps
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - slew misses over 320 ps (the stage's report)
     - 226
     - 217 (worst 481.4 ps at a column-buffer gate's ENA)

The worst setup path runs from a column-buffer entry into
``u_dot/quad_maximum_1[8]``. The finished tile has 64,899 cells and
134,973 filler cells (GDS 106.8 MB).

Where the clock stage's estimate goes: the repair on global-route
parasitics ends with a hold repair to a 25 ps margin at both corners, which
added about 5,300 hold buffers (6.7% of the area, nearly all at scan links'
SI pins, where clock-to-QN is 29 ps against 5.5 ps of hold and 8 ps of
uncertainty). Legalizing them moved cells by 29,017 um in all and
lengthened the wires by 11% (10% in tile-11), after the last setup repair.
The routing stage's fresh global route then read 37.3 ps worse than the
repaired estimate in tile-13 (-14.7 to -52.0 ps) and 112.2 ps in tile-11
(-31.6 to -143.8 ps); detailed routing and extraction cost another
27.8 ps (tile-13) and 37.3 ps (tile-11).

Run tile-14: the hold repair to the routing margin ahead of the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial of the clock stage (3 threads, from the same placed database) in
which the hold repair after the tree already used the 25 ps margin, so that
the hold buffers were legalized before the global route and its repair saw
them, and a second global route after the last legalization reported what
that legalization cost.

- Legalizing after the first hold repair moved cells by 23,982 um and
  lengthened the wires by 9%; the global route then read -89.0 ps (TNS
  -68.8 ns) before repair, and +17.0 ps after it.
- The last legalization moved cells by 8,392 um (wires +3%), and the
  second global route read -65.9 ps (TNS -2.11 ns), hold +2.6 ps at FF.
- Against tile-13's fresh global route in its routing stage (-52.0 ps), the
  order is 13.9 ps worse and leaves less hold, so it was not kept: the
  flow's clock stage is unchanged. The hold buffers themselves have to
  cost less placement: a delay cell in each scan link when the chains are
  stitched, before detailed placement, is the next thing to try; it was
  not tried here.
