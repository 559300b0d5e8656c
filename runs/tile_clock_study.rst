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

Runs tile-15 and tile-16: the scan links' hold buffers
------------------------------------------------------

The machine that held runs tile-11 to tile-14 was replaced, and its build
folder with it, so tile-13's routed database and its unfinished whole
sign-off run are gone. Synthesis to placement was run again (12 threads,
commit 88fe20c's flow) and read as tile-11 did: 53,480 cells, setup
+2.3 ps and hold +19.0 ps with ideal clocks. Run tile-16's clock stage then
read -48.4 ps before its repair on global-route parasitics, as tile-13's
did, with the same 1,044 buffers in its first hold repair: the flow repeats
at a fixed thread count. Both trials ran their clock stage at 6 threads and
were judged by the routing stage's own global route (``make
tile-route-global``, 6 threads), which is the figure tile-13's routing
stage read at -52.0 ps.

- Run tile-15 put an HB2xp67 delay cell in each of the 6,711 scan links
  between flops as the chains are stitched (``scan_link_delay``), at the
  capturing flop, before detailed placement. The scan shift simulation
  passes through every chain of its placed database. Placement: 60,191
  cells, 7,875.1 um2, utilization 63.5% (59.6% without), setup +3.2 ps.
  The clock stage's first hold repair took 20 buffers (1,044 without), but
  its global route read -61.9 ps (TNS -21.4 ns, against -5.9 ns) before
  repair, and the repair to the 25 ps hold margin still added 2,441 hold
  buffers: -4.7 ps after repair, 65,343 cells, 8,660.7 um2, utilization
  69.8%, insertion 235.6 ps mean and 65.1 ps skew. The routing stage's
  global route did not end: after 50 congestion iterations it dropped a
  clock net's non-default rule and began 50 more, and it was stopped at
  55 minutes. Not kept; the setting stays off.
- Run tile-16 kept the flow and set the hold margin of the repair on the
  clock stage's global route to 10 ps (25 ps before), the margin of the
  repair after the tree. That repair added 336 hold buffers where tile-13's
  added about 5,300. After repair: -14.7 ps setup (TNS -0.62 ns) and
  +10.0 ps hold at FF on those parasitics; 58,396 cells, 8,139.6 um2
  (tile-13 8,648.4), utilization 65.6%; the last legalization shortened
  the wires by 1.6%. The routing stage's global route: no overflow, setup
  -10.0 ps (TNS -0.02 ns) at SS, against tile-13's -52.0 ps (TNS
  -0.54 ns), and +0.2 ps hold at FF (tile-13 +16.5 ps), at a scan link's
  SI pin; insertion 201.8 to 254.3 ps (mean 225.9 ps, skew 52.4 ps). The
  same global route at 12 threads, the routing stage's count, reads the
  same figures and the same wire length (437,251 um), and so does the
  routing stage itself at 10 threads (``make tile-route``), whose first
  router pass left 27,476 markers in 30 minutes (tile-13's 31,929), with
  a peak of 17.4 GB; that run was stopped in its second pass, for the end
  of the session, and left no database.

Tile-16's worst path on that route runs from a column-buffer entry
clocked at 258.5 ps through an INVx1 that drives 18.5 fF at 175.6 ps of
slew to the lane select, and on through the multiplier into
``u_dot/product_1[156]``, clocked at 206.8 ps: the 51.7 ps between the two
clocks is most of what it misses. The same route leaves 23 pins over
320 ps of slew at SS (4 at FF), all in ``u_column_buffer``, the worst
516 ps at the inputs of four buffers driven by an OR4x1 over about 50 um;
with placement parasitics that net reads under the limit, and the stage's
repair on its own global route found only 2 slew misses.

Its hold at FF (+0.2 ps) is below what routing and the engine's flat
timing take from it (about 3 ps and 4 to 6 ps in runs tile-11 and tile-13
and in the settings' note).

Run tile-17: a 20 ps hold margin with a slew margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same placement, the clock stage with the hold margin of its
repair on global-route parasitics at 20 ps (routing's 3 ps and the engine's
4 to 6 ps over tile-16's +10 ps loss to the fresh route) and a slew margin
of 20% (256 ps) in both of its design repairs. The slew repair on the
stage's global route found 36 misses (65 buffers), the setup repair then
reached +12.2 ps (tile-16 -14.7 ps), and the hold repair added about 4,700
buffers (62,887 cells, 8,607.3 um2, utilization 69.4%) and ended at
+11.8 ps at FF on a scan enable pin. The routing stage's global route read
-60.3 ps (TNS -0.48 ns) and +9.5 ps hold at FF, with 8.8% more wire than
tile-16's. The hold buffers again cost the setup that the repair had won,
so the margin stays at 10 ps (the flow's setting from this run on), and the
hold left at FF is for the ECO round on the routed tile, which so far costs a
whole routing. A run with the slew margin
and the 10 ps hold margin is the next reading.

Run tile-18: the 20 ps hold margin alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile-17's hold margin without its slew margin, to part the two. The setup
repair on the stage's global route ends as tile-16's (-14.7 ps); the hold
repair then finds 5,168 endpoints under 20 ps and adds about 4,700 buffers
(62,780 cells, 8,587.0 um2, utilization 69.3%), to +17.1 ps at FF. The
routing stage's global route reads -50.1 ps (TNS -0.59 ns) with hold
+9.5 ps at FF and 8.8% more wire than tile-16's: the hold buffers alone
cost about 40 ps of setup, and the slew margin about 10 ps more in
tile-17.

Run tile-19: the 10 ps hold margin with the slew margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile-16's hold margin with tile-17's 20% slew margin. After the repair on
the stage's global route it read +12.6 ps setup and +10.0 ps hold at FF
(58,593 cells, 8,169.0 um2, utilization 65.9%); the routing stage's global
route then read -26.0 ps (TNS -0.08 ns; ``broadcast_q[193]`` into
``u_dot/product_1[205]``) and -3.8 ps hold at FF (TNS -4.2 ps, ``own_q[53]``
into ``broadcast_q[93]``). A fresh global route of its clock stage leaves
one pin over 320 ps of slew at SS (351.1 ps) and none at FF, where
tile-16's leaves 23 and 4. So the slew margin buys most of the electrical
item at this stage, for 16 ps of setup and 4 ps of hold on that route.

.. list-table:: The routing stage's global route of each clock stage (SS setup, FF hold)
   :header-rows: 1

   * - Run
     - Hold margin, slew margin
     - Hold buffers on the stage's global route
     - Setup WNS (TNS)
     - Hold at FF
     - Wire length
   * - tile-13
     - 25 ps, none
     - about 5,300
     - -52.0 ps (-0.54 ns)
     - +16.5 ps
     - (not read)
   * - tile-16
     - 10 ps, none
     - 336
     - -10.0 ps (-0.02 ns)
     - +0.2 ps
     - 437,251 um
   * - tile-17
     - 20 ps, 20%
     - about 4,700
     - -60.3 ps (-0.48 ns)
     - +9.5 ps
     - 475,911 um
   * - tile-18
     - 20 ps, none
     - about 4,700
     - -50.1 ps (-0.59 ns)
     - +9.5 ps
     - 475,712 um
   * - tile-19
     - 10 ps, 20%
     - 429
     - -26.0 ps (-0.08 ns)
     - -3.8 ps
     - 440,783 um

Tile-17's and tile-18's hold buffers are counted from the cells before and
after that repair, which printed no count of its own there.

The flow keeps tile-16's settings. A scan link between flops on one leaf
of the tree has about 16 to 21 ps of hold at FF (clock to QN about 30 ps
against 6 ps of hold and 8 ps of uncertainty, less the common path's
pessimism; tile-16's worst hold paths on the routing stage's global route),
so a margin of 20 ps puts most links under it (5,168 endpoints in
tile-18), and links across leaves need more. Ordering the
chains by the built tree's leaves, after the clock tree, would leave few
links across leaves; it has not been tried.

Run tile-16 routed
~~~~~~~~~~~~~~~~~~

Tile-16's clock stage through the routing stage (``make tile-route``, 12
threads, jemalloc; the earlier stages held with ``-o``, since the
committed settings, chains and backend files differ in content from the
versions that built them, the hold margin of 10 ps being the one
difference that the routing stage reads), then ``tile-final`` from the
routed database (``TILE_FINAL_FROM=route``, no ECO), the views and the
picture. The stage took 3 hours 42 minutes with a peak of 18.4 GB. Ten
router passes left 21,243, 6,715, 5,657, 593, 161, 87, 7, 6, 6 and no
markers; the first three took 27, 42 and 38 minutes, and pass 6, which
took the 87 markers to 7, 27 minutes. No antenna violation. Slow corner
unless named, extracted parasitics, in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-13
     - tile-16
   * - routing stage's global route: setup SS / hold FF
     - -52.0 ps / +16.5 ps
     - -10.0 ps / +0.2 ps
   * - routed: setup SS (TNS) / FF
     - -79.8 ps (-2.12 ns) / +129.3 ps
     - -31.6 ps (-0.55 ns) / +157.1 ps
   * - routed: hold SS / FF
     - +35.7 ps / +13.3 ps
     - -12.6 ps / -19.6 ps (TNS -20.2 ps)
   * - routed: insertion min / max / mean, skew
     - 194.6 / 253.0 / 219.6 ps, 58.4 ps
     - 191.3 / 247.2 / 217.0 ps, 55.9 ps
   * - cells, cell area, utilization
     - 63,382, 8,648.4 um2, 69.7%
     - 58,396, 8,139.6 um2, 65.6%
   * - detailed-route wire length
     - not recorded
     - 341,368 um

The setup miss is the column buffer into the dot path again
(``g_half[0].g_entry[30].entry[5]`` into ``u_dot/product_1[156]``,
-31.6 ps; ``quad_maximum_1[8]`` -31.5 ps), as on the global route; the
routed figure is 21.6 ps under the global route's, as tile-13's was
27.8 ps under its own. The hold misses are two endpoints: ``scan_in[0]``
into ``reset_n_registered``'s scan input (-19.6 ps at FF, -12.6 ps at SS),
a port path into the latest-clocked flop of the tile (256.1 ps at SS,
against the mean 217.0 ps), and a column-buffer entry into lane 7's
select (-0.5 ps at FF). The final stage wrote 59,913 cells with 152,771
filler cells and a 101.3 MB GDS; the picture is ``doc/tile_final.png``.

Whole sign-off of run tile-16 routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tile.toml --record -j 8`` on the final database and
GDS from the routed tile, before any ECO (30 minutes; excerpt in
``runs/excerpts/tile_16_signoff.txt``): SIGNOFF FAIL, 23 checks passed,
slack and electrical open, and clocks failed only on its pending row,
which now has nothing under it (the port-register skew and clock slew of
run tile-11 are gone with the ICGx2 gates and the BUFx16f tree), so the row
is removed. Against tile-11's run of 2026-12-22:

- Slack: setup -31.6 ps at SS (44 endpoints, 0.56 ns in all; tile-11
  -181.1 ps at 108), met at TT and FF; hold -14.6 ps at FF (-9.6 ps TT,
  -7.2 ps SS) from ``scan_in[0]`` into ``reset_n_registered``'s scan input,
  in the func and shift modes, at 2 endpoints (tile-11 met hold).
- Electrical: slew over 320 ps at 79 pins at SS, 38 at TT and 56 at FF,
  worst 466.3 ps at ``u_column_buffer/place3497/A`` (tile-11: 226 pins,
  worst 516.4 ps). No capacitance or fanout miss.
- Power 20.28 mW, wire length 341,369 um, cell area 8,139.56 um2
  (``runs/signoff.csv``).
- DRC passed on the 36 windows that the deck drew of 140; LVS, routing,
  equivalence, gate-level simulation, mutants, IR and the rest passed.
  Two more draws of the DRC windows (``--only drc --seed 2`` and
  ``--seed 3``, 36 windows each, 18 minutes each at ``-j 3``) passed too;
  the draws may share windows, so they cover at most 108 of the 140.

The ECO stage on tile-16's routed database (``make tile-eco``, 6 threads,
beside the sign-off run) extracted the tile, added three taps for far
clock sinks (one of them, wrongly, on a scan-enable net: its search took a
repair buffer of the clock buffer's cell, ``place4442``, for a leaf and
its 8 flops' SE pins for clock sinks; the search now takes CLK pins only,
which a script on the routed database confirmed leaves the two true taps,
and the stage has not run since), repaired 14 slew nets (12 buffers), setup from -31.6 ps to
+20.1 ps with its 20 ps margin (92 cells resized, 2 pin swaps) and hold to
+10.0 ps (293 hold buffers; 295 endpoints under the 10 ps margin): 308
cells added, 33 resized, 34 swapped in Vt. It then dropped the wires of
3,814 nets (the changed cells' and their neighbours') and routed in
detail; the router's first pass had covered half the tile after 23
minutes with 6,095 markers, as run tile-12's ECO did on tile-11 (a whole
new routing of the tile), and the stage was stopped 44 minutes in, since
it could not end within the session. No database.

Why the ECO's routing costs a whole routing: a probe on tile-16's routed
database (a script outside the flow, 6 threads): the wires of 10
two-pin nets dropped, nothing else changed, then ``detailed_route
-droute_end_iter 1``. The database holds wires on 58,620 of its 58,631
signal nets. Pin access took 4 minutes 53 seconds for the whole tile;
track assignment again took 254,340 vertical and 181,896 horizontal wires
(the ECO run: 256,066 and 183,312; so it assigns every net, not the 10);
and the router's first pass had covered 40% of the tile after 14 minutes
24 seconds, with 390 markers from 30% on, the pace of a fresh first pass
(27 minutes for the whole tile in the routing stage). The probe was
stopped there. So the router, as installed and called here, takes a
routed tile with a few dropped nets as a fresh routing in its first pass,
whatever the ECO changes; an ECO round has to route in some other way
(the router's single-step mode with a marker-only rip-up, or routing the
changed nets before the rest is committed) or come before detailed
routing. Not tried.

The ECO stage again, with the far-sink fix and a slew margin
-------------------------------------------------------------

On tile-16's routed database, at 12 threads, with the far-clock-sink
search on CLK pins only (commit 5e68c00) and a 20% slew margin in the
ECO's slew repair (commit a2f65c0; without it the repair found 14 slew
violations where the extracted parasitics read 105): two far-sink taps (the
scan-enable net of the first attempt is no longer taken), 79 slew
violations found (67 buffers), setup from -31.6 to +20.1 ps and hold to
+10.0 ps (293 hold buffers): 362 cells added, 38 resized, 52 swapped in
Vt. The stage dropped the wires of 4,560 nets (3,749 of them on the cells
beside the 400 changed ones).

Detailed routing stopped twice with DRT-1231 (a pin without an access
point) on cells the round had not changed:

- the first attempt in its first pass, at 80% after about 45 minutes, at
  the D pin of ``g_lane[7].u_lane_select/source_a_0[1]``;
- the stage's retry (the 17 nets of that cell and its neighbours dropped
  too) finished its first pass with 42,322 markers (the routing stage's
  fresh first pass: 27,476) and stopped in its second pass, at 90%, at the
  SI pin of ``out_data[14]``.

The stage was stopped there, about 2 hours 30 minutes in, before its third
and last attempt, which could not have ended within the session. No
database.

The router raises DRT-1231 when a pin of a net in a worker's region has no
access point inside that region (the router's source, the worker's net
setup). A probe outside the flow tested one explanation, that pin access
on the changed placement moves the access point of a pin whose net keeps
its old wires: it ran the ECO's steps to the dropped wires, ran pin access
again and compared every signal pin's preferred access point with the
routed database's (6 threads, about 15 minutes a run). Without padding 53
pins had moved access points and with the new and resized cells padded by
one site 65, all of them on nets whose wires the stage drops; none on a
net that keeps its wires. So that is not the cause, and the cause was not
found. A first-pass marker count above a fresh routing's also shows that
this stage's routing costs more than a routing from the clock stage.
