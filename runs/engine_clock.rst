Engine clock tree
=================

Runs engine-7 and engine-8 built the engine's clock tree on engine-6's
placement (RTL cc3e37e) with tile timing views written from the tile's
clock-tree database (run tile-6: clock tree path 202 to 265 ps at the slow
corner), since no routed tile existed yet. Figures are late arrivals at the
slow corner on placement parasitics.

Run engine-7: the tree builder alone
------------------------------------

The first run of ``flow/engine/cts.tcl`` as it stood (the builder's tree
from the port, memories re-hung on the register tree) gave register
arrivals of 620 to 1,413 ps (mean 1,077), memories 620 to 1,122 ps and tile
clock pins 774 to 815 ps. Hold repair then inserted 24,253 buffers and
stopped at the buffer limit (RSZ-0060). The causes, read in the clock paths:

* five wire buffers from the port at the southwest corner to the tree's
  root, 311 ps;
* 13 to 14 delay buffers of the builder's latency balancing (about 300 ps)
  in front of the register tree and the leaf that feeds the clock gates;
  ``-delay_buffer_derate 0`` did not remove them;
* the merge tree's clock gate stood at the southwest corner, 380 um from
  the centre of its 4,240 flops, which run 630 um along the spine, so the
  tree below it was 10 buffers deep;
* the other clock gates stood by their enable logic, and one leaf drove up
  to eight gate inputs (106 to 143 fF), after which an ICGx1 took 100 to
  290 ps.

Run engine-8: own trunk, gates at their registers, own balancing
----------------------------------------------------------------

``flow/engine/clock_trunk.tcl`` now runs a trunk of BUFx24 every 110 um from
the port up the west edge to the spine's centre (297 ps), branches west and
east along the spine to one node per tile column, hangs both tiles of a
column on that node, and gives the builder a tap beside it. Clock gates whose
registers span more than 100 um are split (the merge tree's into seven, twelve
others into two or three), every gate becomes an ICGx2 and stands at the
centre of its registers, and the builder clusters at most two gates on a
leaf. The builder's delay buffers on ``clk`` are removed, and a balancing
step adds BUFx12 chains as high in the tree as it can, aiming at the 97th
percentile of register arrivals, with the tiles aimed earlier by 233 ps (the
mean of the view's clock tree paths, DR-8). Clock wires are estimated at
M6.

.. list-table::
   :header-rows: 1

   * - After the tree
     - engine-7
     - engine-8
   * - Registers (min, max, mean)
     - 620, 1,413, 1,077
     - 580, 877, 813 (the flops alone 735 to 877)
   * - Memories
     - 620 to 1,122
     - 814 to 877
   * - Tile clock pins
     - 774 to 815
     - 580 to 586
   * - Hold repair
     - 24,253 buffers, stopped
     - 481 buffers, finished
   * - Setup and hold after repair, slow corner
     - not reached
     - -389.4 ps, -8.4 ps
   * - Setup and hold after repair, fast corner
     - not reached
     - -138.8 ps, -24.7 ps

Run engine-8 took 21 minutes at four threads and 3.4 GB; the database has
115,920 instances and 17,675 um2 of cells.

Open after engine-8:

* insertion: the flops' 877 ps and the tiles' 580 + 265 ps exceed the 600 ps
  of the specification; the 297 ps trunk, about 120 ps of spine branches and
  the gated trees set it. Wider wires on the trunk and branches and gates fed
  straight from the column nodes are the next steps;
* the worst setup path, ``rst_n`` into its synchronizer (-389.4 ps), comes
  from the constraints: the port's 450 ps input delay counts from the mean
  clock arrival while its 909 ps bound does not count the capture clock's
  latency, so it passes only while the mean arrival stays under about
  420 ps;
* after repair, -265 and -304 ps on the enables of two merge-tree gate copies
  fed from ``u_tile0`` across the spine, and -337 ps on a clone of the
  loader's head gate;
* the split and resized gates change the netlist (new ICG instances); no
  equivalence check has run on it;
* the M6 wire estimate holds only if routing keeps the trunk and branches on
  M6 and M7; global routing has not run on this tree.

Run engine-10: a trunk along the whole spine, nodes in three bands
------------------------------------------------------------------

Engine-8's trunk reached the columns only at 360 to 387 ps and fed the
western sinks back past its corner, and a merge-tree gate copy with 606
registers had a tree 170 to 190 ps deep below it, which set the balancing
target. ``flow/engine/cts.tcl`` and ``clock_trunk.tcl`` now:

* run the trunk of BUFx12f (27 ps into 92 fF at SS, where BUFx24 took
  48 ps with over twice the slew) up the west edge and along the whole
  spine, each trunk buffer driving only the next one and one branch buffer
  (36 to 40 ps a stage of about 100 um);
* hang each tile on the branch at its nearest trunk tap;
* set out register nodes in three bands (south, spine, north) at the tile
  columns and the channels between tiles, with the branches into the bands
  running down the channels, since the tiles leave only M7 open over them;
* split a clock gate at 128 registers as well as at 100 um, make every gate
  an ICGx8DC (28 ps into 23 fF against 79 ps for the ICGx2), and put the
  memories on the nearest node.

On the placement of run engine-9 (RTL 97e789c) with the routed tile's views
(run tile-6), after the stage's repairs, at the slow corner on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - engine-10
   * - Clock pins with timing checks on ``clk`` (15,035 flops, 8 tiles and
       25 memories: min, max, mean)
     - 393.1, 659.6, 633.2 ps (the minimum is a tile pin)
   * - Memory clock pins
     - 626.8 to 652.2 ps
   * - Tile clock pins
     - 393.1 to 411.0 ps
   * - ``hclk`` registers
     - 120.3 to 128.8 ps
   * - Clock gates
     - 128
   * - Setup, slow corner
     - -344.4 ps, TNS -36.4 ns
   * - Hold, fast corner
     - -25.3 ps, TNS -0.42 ns, after 18,208 hold buffers (9,762 endpoints
       failed before; repair stopped short of its margin, RSZ-0064)
   * - Cells
     - 115,784, 17,966 um2, SLVT 20.1%

The stage took 22 minutes at eight threads. With the tiles' own clock tree
paths (190.7 to 280.5 ps in the slow view), the tile flops land at about
584 to 692 ps, so flat insertion is about 692 ps against 600 and the flat
spread about 130 ps against 100 (estimates from these arrivals; the flat
timing script needs the routed engine).

Open after engine-10:

* the worst setup paths run from ``u_tile0``'s valid output into the
  enables of the merge tree's gate copies (-344 to -199 ps): the enable is
  the tile's output valid ORed with the tree's pipeline valids
  (``tree_enable`` in the merge tree) and is spread to 34 copies along
  700 um of spine. Taking the enable from a register a cycle ahead (the
  sequencer knows when tile results arrive) is an RTL change that this
  report calls for;
* tile outputs into the first stage of the merge tree's pair adders, up to
  -159 ps (``u_tile5`` to ``g_pair[2]``);
* the loader's cloned head gate, -232 ps;
* hold: 18,208 buffers against engine-8's 481; the failing endpoints are
  register-to-register hops in the feeders and the merge tree, at -25 ps
  with the capture clock later than the launch; not yet read further;
* no equivalence check has run on the split and resized gates.

Run engine-11: clock regions, taps by fanout, and the enable from a register
----------------------------------------------------------------------------

A reading of engine-10's databases found why neighbouring registers sat far
apart in arrival: gates were split along their long side only (merge-tree
copies 6 to 8 um wide and 145 to 155 um tall, 41 of 124 gates with
registers in more than one band), each gate went to the node of its own
place rather than its registers' (``g_feeder[2]`` copy 1 stood on the spine
edge with registers from y 57.5 to 197.6 um, so scan neighbours
``own[207]`` and ``own[208]``, 2 um apart, hung on nodes 31 ps apart at SS),
one tap carried 1,357 registers and grew a tree a level deeper than a gate's,
and 8,131 of the hold buffers counted in the database fed memory inputs,
whose typical view asks 50 ps of hold. ``flow/engine/cts.tcl`` and
``clock_trunk.tcl`` now:

* set out five regions up the die (south, beside the south tile row, spine,
  beside the north tile row, north) crossed with the node columns, so that
  no region reaches across a tile row;
* split the gates by region first, then at 128 registers or 100 um, and give
  each gate to the node of its registers' region;
* put a node's registers on taps of at most 128 registers each;
* aim the memories 30 ps earlier than the registers in balancing, which
  moves the memory inputs' 50 ps hold requirement into their setup slack.

On engine-9's placement (frozen RTL) this took the flops and memories from
92 ps to within 58 ps of each other, scan hops over 20 ps apart from 601 to
146, and hold buffers from 18,208 to 7,345.

Run engine-11 is the RTL of commit fde0dce, whose merge-tree clock-gate
enable comes from a register loaded from the sequencer's one-cycle-ahead
announcement instead of tile 0's output pin. Synthesis gave 77,403 cells;
placement -0.0 ps on placement parasitics and -100.8 ps (TNS -1.0 ns) on
its global-route parasitics, overflow 7,694. After the new tree, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - engine-10
     - engine-11
   * - Register clock pins of ``clk`` (min, max, mean)
     - 393.1, 659.6, 633.2 ps
     - 426.3, 687.1, 669.9 ps (the minimum is a tile pin)
   * - Memory clock pins
     - 626.8 to 652.2 ps
     - 627.9 to 650.0 ps
   * - Tile clock pins
     - 393.1 to 411.0 ps
     - 426.3 to 438.3 ps
   * - Clock gates
     - 128
     - 161
   * - Hold buffers, hold at FF
     - 18,208, -25.3 ps
     - 7,514, +8.1 ps
   * - Setup at SS
     - -344.4 ps, TNS -36.4 ns
     - -309.5 ps, TNS -23.9 ns, 490 endpoints
   * - Cells
     - 115,784
     - 104,176, 16,968 um2, SLVT 21.2%

The merge tree's gate enables are off the list of failing endpoints. The
worst are now the loader's head-gate enable (-309.5 ps), the enable of
``g_write[7]``'s gate (-151 ps) and tile outputs into lane 0's pair adders
of the merge tree (-134 ps); 490 endpoints fail, 338 of them in the pair
adders (the stage's endpoint report stops at 200). The stage took 19
minutes at eight threads. ``runs/engine_paths.rst`` reads these paths.

Global routing of this tree with every layer's capacity cut by 0.25, as
the stage stood, overflowed by 35,225 (M3 23,127, M5 9,042, M7 2,608):
setup -384.1 ps at SS and hold -74.0 ps at FF on its parasitics. The
congestion report puts its vertical overflow in the tile rows between x 250
and 400 um, the two middle channels, where the nets between the spine and
the memories of the south and north bands cross the rows on M3 and M5; over
the tiles only M7 is open, and the adjustment had cut it too. A probe with
M7 at full capacity on the same tree routed with 6,544 overflow, and the
stage now leaves M7 so. Engine-10's rise from 7,697 at placement to
39,592 after the tree compares two different capacities as well: the
placement stage's global route applies no adjustment (engine-11: 41.5
million tracks in all, against 29.8 million in the routing stage).

The global-route stage then ran on engine-11 with M7 at full capacity
(12 minutes at eight threads): overflow 6,072 (M3 4,179, M5 968, M7 662),
setup -399.4 ps (TNS -44.9 ns) at SS and hold -40.9 ps (TNS -8.3 ns) at FF
on global-route parasitics. Detailed routing of engine-11 has not run: it
took 28.6 GB on engine-10, and the engine's sign-off run held the memory.
