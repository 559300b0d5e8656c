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
