Run engine-20: the L/D memory in the south band
===============================================

RTL of commit d5145fd (the synthesis of run engine-18, copied), the
floorplan of commit 3341a3b: the L/D memory centred in the south band's gap
between ``qrow1`` and ``kv4`` (x 388.692 um, y 64.560 um, R0, pins west),
and for the first time both the routed tile's abstract in the floorplan and
the routed tile's timing views (run tile-11, finished from its routed
database) in the clock and global-route stages. Every other script is
run engine-18's. 4 threads, beside the tile's ECO (8 threads), a tile
sign-off run and a clock study.

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-18 (L/D north-west)
     - engine-20 (L/D south centre)
   * - place, placement parasitics, SS (ideal clock)
     - +4.2 ps
     - +6.2 ps
   * - place, the stage's global-route parasitics, SS
     - -69.0 ps, TNS -1.02 ns, overflow 1,123
     - -58.3 ps, TNS -1.02 ns, overflow 1,766 (M3 1,445, M5 321)
   * - clock tree, placement parasitics: setup SS / hold FF
     - -30.7 ps (TNS -0.18 ns) / +5.2 ps
     - -37.5 ps (TNS -0.24 ns) / +5.3 ps
   * - clock arrival after the tree: registers / memories / tile pins
     - up to 667.1 (mean 646.2) / 606.9-627.9 / 405.8-417.1 ps
     - up to 655.3 (mean 637.1) / 599.6-621.5 / 401.9-411.9 ps
   * - global route: setup SS / hold FF
     - -187.6 ps (TNS -19.8 ns) / -31.8 ps (TNS -1.16 ns)
     - -189.6 ps (TNS -8.94 ns) / -32.4 ps (TNS -2.81 ns)
   * - global route overflow
     - 540 (M3 329, M5 161)
     - 382 (M5 165, M7 162, M4 25, M6 17)
   * - cells after the tree
     - 105,002 (engine-15)
     - 104,882

Stage times: floorplan 30 s, power grid 780 s, global placement 359 s,
place 2,069 s, clock tree 1,259 s, global route 874 s.

What the move did, on global-route parasitics at SS: no path into
``write_ld_data``, out of the L/D memory or out of the L/D feeder is among
the stage report's twenty worst (down to -108.0 ps), where run engine-18's
worst path (-187.6 ps) and seven more of its twenty ran into
``write_ld_data``, and two (-106.0 and -101.1 ps) ran from the feeder into
tiles 6 and 7. TNS fell from -19.8 to -8.94 ns. The congestion report has
no overflow in the south strip over the L/D memory (x 355 to 403 um, items
L-3 and L-4 of the floorplan change in the design review) and 36 units at
the foot of the ``kv4``/``qcol0`` pin channel (x 463 to 495 um, item L-6;
49 in run engine-18). Items L-1, L-2 and L-5 (setup at the L/D write
register and into tiles 6 and 7) are covered only as far as the twenty
worst paths go: none of them is there. Their slack was not read one by
one.

The worst paths now, at SS::

    -189.6  u_sram_p/u_macro -> u_sequencer/u_pds/g_scalar[2].scalar[14]
    -182.2  u_sram_dv0/u_macro -> u_sequencer/u_acc/g_preload[0].preload[31]
    -164.3  merge tree g_lane[1].g_quad[1] round_leading[1] -> sum_n_q[5]
    -139.9  u_sequencer/write_phase[0] -> u_dq_path/u_merge_tree/tree_enable_q
    -116.2  u_reset_clk/g_logic[6].logic_q -> g_scalar[2].u_scalar_gate

Every one of them loses to clock skew more than to its logic: the launch
clock arrives at 709.7 ps (P memory), 746.3 ps (dV memory), 735.7 ps and
768.5 ps, the capture clock at 603.7 to 626.1 ps, so 104 to 165 ps of each
path is the spread of the register tree on global-route parasitics, where
the tree stage balanced the registers to within about 53 ps below 655 ps
on placement parasitics. The P path also carries seven wire buffers across
about 400 um (one stage of 248.4 ps at 42 fF). The engine's register tree
is the next thing to fix: its insertion (about 640 ps) is already over the
specification's 600 ps flat limit before the tile's own tree is added, and
its spread grows after global routing. Hold at FF (-32.4 ps, TNS -2.81 ns)
moved the same way. No detailed routing: timing is not near met.

Where the clock's spread on global-route parasitics comes from
--------------------------------------------------------------

A scratch STA session on run engine-20's global-route database (clock
arrivals at every register on placement parasitics with the stage's M6 clock
estimate, then on global-route parasitics) found the registers 79 ps later
on average on the routed wires (3 to 155 ps), rising from west to east: in
100 um columns of the spine from 591 ps (mean, x 0 to 100 um) to 750 ps (x
600 to 700 um), where placement parasitics had 629 to 639 ps in every
column. The tile pins moved from 402.0-412.0 ps to 452.8-510.8 ps and the
memories from 599.7-621.6 ps to 658.7-747.9 ps. The global route's guides
put the clock trunk's wires 60% on M4, 26% on M5 and 10% on M6, the
branches on M4 and M5 and the node chains on M2 to M5; the stage had
estimated every clock wire on M6, whose resistance per um is 0.58 of M4's.
The trunk is a chain from the west end, so the error grows with each stage.

Run engine-21: the clock stage changed
--------------------------------------

Commit 478b393, from run engine-20's placed database (copied; its earlier
stages not run again), 6 threads: the clock stage estimates clock wires on
M4, runs the trunk at the 150 um step and hangs each tile column on a
buffer of its own (``runs/engine_clock_study.rst``). The balancing reached
sinks at 644.2 to 715.2 ps against its 693.0 ps target in four passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-20
     - engine-21
   * - clock tree, placement parasitics: setup SS / hold FF
     - -37.5 ps (TNS -0.24 ns) / +5.3 ps
     - -26.8 ps (TNS -0.14 ns) / +4.7 ps
   * - clock arrival after the tree: registers / memories / tile pins
     - up to 655.3 (mean 637.1) / 599.6-621.5 / 401.9-411.9 ps
     - up to 707.8 (mean 692.3) / 657.3-686.2 / 456.6-468.1 ps
   * - the same on global-route parasitics (registers 3rd to 97th percentile)
     - 675.2-771.6 (mean 717.0) / 658.7-747.9 / 452.8-510.8 ps
     - 674.6-719.9 (mean 696.0) / 649.0-682.2 / 450.8-485.7 ps
   * - global route: setup SS / hold FF
     - -189.6 ps (TNS -8.94 ns) / -32.4 ps (TNS -2.81 ns)
     - -147.8 ps (TNS -6.71 ns) / -11.4 ps (TNS -0.44 ns)
   * - global route overflow
     - 382
     - 881 (M5 486, M3 325)
   * - cells after the tree
     - 104,882
     - 106,213

The estimate now meets the routed wires (mean 692.3 against 696.0 ps) and
the registers' spread on global-route parasitics fell from about 96 ps to
45 ps (3rd to 97th percentile), with hold at FF from -32.4 to -11.4 ps.
The insertion rose instead: the stage balances to the latest sink, which it
now sees as the routed wires will make it, so the top's registers sit at
about 696 ps and the tile pins at about 463 ps, which with the tile's own
tree (mean 246.9 ps, up to 294.3 ps) is about 710 to 760 ps at the tile
flops, against the specification's 600 ps. The worst paths on global-route
parasitics::

    -147.8  u_sequencer/u_acc/dk_copy[0] -> g_preload[0].preload[25]
    -119.9  u_sequencer/write_phase[0] -> u_dq_path/u_merge_tree/tree_enable_q
    -101.7  u_sram_dv0/u_macro -> g_preload[0].preload[31]
    -101.4  u_reset_clk/g_logic[21].logic_q -> merge tree gate copy u_cell_25

Their launch clocks arrive at 668.0 to 712.3 ps and their capture clocks at
541.9 to 598.6 ps: with the specification's 5% on-chip variation, the late
launch and early capture of clock paths that part at the trunk cost about a
tenth of the uncommon insertion, so at about 700 ps the derate alone takes
some 60 ps of every path across the die. The insertion is what has to fall:
the far column's tile pins would have to be clocked by about 306 to 353 ps
to keep the tile flops under 600 ps, and the trunk reaches that column at
about 340 ps at its best measured speed (0.37 ps/um). The tile's own tree
(the plan's budget is 200 ps) and a faster top-level trunk both have to
give; neither is done. The rise in overflow (881 against 382, most of it on
M5 and M3) was not read.

Run engine-22: the clock wires on M5 to M7
------------------------------------------

Run engine-21's settings with the clock nets' routing layers set to M5 to
M7 (from M4 to M7) and the clock stage's estimate on M6 again, from run
engine-20's placed database, 8 threads; committed after the run as the
flow's setting. Global routing then has only M6 for horizontal clock
wires, the layer of the estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-21 (M4 to M7, estimate M4)
     - engine-22 (M5 to M7, estimate M6)
   * - clock tree, placement parasitics: setup SS / hold FF
     - -26.8 ps (TNS -0.14 ns) / +4.7 ps
     - -54.8 ps (TNS -1.43 ns) / +2.5 ps
   * - clock arrival after the tree: registers (mean) / memories / tile pins
     - 692.3 / 657.3-686.2 / 456.6-468.1 ps
     - 579.8 / 544.1-563.1 / 338.5-370.0 ps
   * - the same on global-route parasitics (registers 3rd to 97th percentile)
     - 674.6-719.9 (mean 696.0) / 649.0-682.2 / 450.8-485.7 ps
     - 600.4-646.2 (mean 618.0) / 564.1-620.2 / 367.6-408.8 ps
   * - global route: setup SS / hold FF (hold SS)
     - -147.8 ps (TNS -6.71 ns) / -11.4 ps (+2.1 ps)
     - -148.6 ps (TNS -8.69 ns) / -19.9 ps (-15.3 ps)
   * - global route overflow
     - 881
     - 938 (M5 331, M6 186, M7 165, M3 164)

The top's registers come about 78 ps earlier on the routed wires, with the
same spread, and the estimate misses them by 38 ps (mean 580.0 against
618.0 ps) where run engine-20's missed by 79 ps. With run tile-11's tree the
tile flops would come at about 587 to 703 ps (pins plus 218.6 to 294.3 ps),
still over 600 ps at the far column. Setup WNS is the same; TNS rose by
2 ns and hold by 8.5 ps at FF. The worst path is now the merge tree's
reset copy ``g_logic[21]`` into its clock-gate copies (-148.6 ps; the gate
clock at 480.1 ps against 614.4 ps at the copy), then ``dk_copy`` into the
accumulator's preload registers (-119.5 ps). The setting is kept for the
insertion, which is a limit of the specification, while TNS is left to
repair. Detailed routing has not run with clock wires held to M5 and up,
which puts a via stack from M1 under every clock pin; that is untested.

Run engine-23: the engine again from synthesis
----------------------------------------------

The machine was replaced with its build folder, so the engine was run
again from synthesis (commit 6b337a2, 4 threads) on the tile's early views
from its placed database (which reads as tile-11's did). The floorplan took
that early abstract (``ENGINE_FLOORPLAN_LEF=build/tile/early/fab_tile.lef``)
since no routed tile exists, and the clock tree and global route took the
interim views of run tile-16's clock stage (``ENGINE_TILE_VIEWS_FROM=cts``).
Placement repeats run engine-20's figures: 92,150 cells, 15,195.9 um2,
setup +6.2 ps with ideal clocks.

- Clock tree, placement parasitics: setup -54.8 ps (TNS -1.38 ns), hold
  +2.4 ps at FF, as run engine-22; registers 367.9 to 644.8 ps (mean
  579.9), memories 544.1 to 563.2 ps, tile pins 367.9 to 381.6 ps.
- Global route: overflow 1,141 (M5 492, M6 248, M3 168, M7 164; run
  engine-22 938); setup -215.6 ps (TNS -9.99 ns) at SS and -33.1 ps at FF;
  hold -18.8 ps (TNS -0.14 ns) at FF.

The worst path is the P memory's read data into the scalar register of
tile 2 (``u_sequencer/u_pds/g_scalar[2]``): 240 ps from the macro's clock
to its output and seven wire buffers, one of them 302.8 ps, across the
die. The next is inside one of the merge tree's adders
(``g_lane[1].g_quad[1].u_add``, -158.8 ps), where six wire buffers of 64 to
133 ps each carry one net; then ``dk_copy`` into the accumulator's preload
registers (-104.4 ps), the dV memory's read (-98.4 ps), the port's head
register into the L/D write gate (-94.1 ps) and the merge tree's reset
copy into its gate copies (-92.0 ps, -148.6 ps in engine-22). Wire buffers
of 100 ps and more on nets that the estimate gave a fraction of that point
to detours around the overflow on the clock layers M5 to M7; the overflow
was not read further. Against engine-22 this run differs in its tile
abstract (early rather than routed tile-11) and tile timing views (a clock
stage's rather than a routed tile's), so the two are not a like-for-like
comparison. No detailed routing.

Run engine-23's endpoints by register group
-------------------------------------------

The global-route database of run engine-23 was read again (its routes are
kept in the database, and the reading repeats -215.6 ps) and every
endpoint's slack listed at SS (setup) and FF (hold), 3,000 a path group.
537 endpoints miss setup (TNS -9.99 ns), 35 miss hold (TNS -0.14 ns). By
register group, worst first (worst slack, endpoints, their TNS):

===============================================================  ========  =====  =========
Group                                                            Worst ps  Count  TNS ps
===============================================================  ========  =====  =========
``u_sequencer/u_pds/g_scalar[*]`` (tiles 2 and 3, gates too)       -215.6     16     -708.1
``u_dq_path/u_merge_tree/g_lane[*].g_quad[*].u_add/sum_n_q``       -158.8      5     -279.6
``u_sequencer/u_acc/g_preload[0]``                                 -104.4     32    -2107.7
``u_ld_write_gate`` enable                                          -94.1      1      -94.1
merge tree's gate copies (``u_gate/u_cell_*``) enables              -92.0      7     -421.4
``u_sequencer/u_acc/acc_out_data``                                  -76.3     13     -386.5
``u_dq_path/u_merge_tree/tree_enable_q``                            -71.0      1      -71.0
``u_dq_path/u_result_arbiter`` (``dq_sent``, ``res_data``, ...)     -68.8    424    -4936.4
``g_write[*].group_addr`` and ``group_data``                        -61.4      8     -307.0
===============================================================  ========  =====  =========

The smaller groups (the dQ memories' addresses, ``write_qd_we``,
``write_kv_we``, ``u_stage``) are each under 45 ps. The paths, read with
each cell's place:

- Tiles 2 and 3's scalar registers stand at their pins (x about 308 and
  328 um); the P memory's read crosses about 390 um west through six or
  seven wire buffers. Tile 2's scalar gate takes its enable from reset
  copy ``g_logic[6]`` at x 666 um through seven wire buffers (-51.9 ps).
- The dK memory's read into tile 0's preload registers: the select
  (``dk_copy[0]`` at x 619 um, the AO21 beside the memory at x 726 um)
  drives five wire buffers to the registers at x 249 um.
- ``tree_enable_q`` at the merge tree's west end (x 58 um) takes
  ``write_phase`` from the sequencer at x 683 um through eight wire
  buffers; ``dq_sent`` takes ``res_ready`` from its input pin at x 303 um
  to x 53 um.
- ``g_write[1].group_addr``: the operand port's ``head_key`` (x 393 um,
  y 101 um) into the loader's core in the spine (y 235 um) and back out to
  the north band (y 359 um, x 272 um).
- The merge tree's adder ``g_lane[1].g_quad[1].u_add``: its logic stands
  east (last gate before x 476 um), its ``sum_n_q`` register at x 103 um;
  the output net takes six wire buffers.

Review items L-1 and L-2 (the L/D memory's write registers and its pins)
were read from the same lists: ``write_ld_*`` are outside the 3,000 worst
setup endpoints of the clock (so at least +170.0 ps at SS) and hold by
+1.5 ps at FF at the worst (``write_ld_data[9]``); the L/D memory's pins
are outside both lists (setup at least +170.0 ps, hold at least +13.1 ps).
No miss there on this run.

Runs engine-24 and engine-25: feed registers toward the memories
----------------------------------------------------------------

The engine's global placement moves each tile's scalar register to the
tile's pins, or part of the way toward the P and dS memories
(``flow/engine/global_place.tcl``). That move now serves any group of
registers that loads a tile's operand pins from memories at the east end
(``feed_groups`` in ``flow/engine/settings.tcl``), and from engine-23's
lists (above) two groups changed: the scalar registers of tiles 2 and 3
stand half way, as those of tiles 0 and 1 do, and tile 0's preload
registers stand half way toward the dK and dV memories. Both runs started
from engine-23's scan database (its floorplan, grid and scan stages were
kept, since the changed settings are read only from global placement on),
at 3 threads, on the same early tile abstract and tile-16's clock-stage
views.

- Engine-24 (the moves alone): placement's first setup repair started at
  -110.7 ps on ``g_preload[0].preload[22]`` and the stage ended at
  -30.0 ps (TNS -0.07 ns). The path ran from the dV memory through the
  preload select beside it, five wire buffers west to the select's last
  gate (``AND2x4``, the zero select), which global placement had put beside
  tile 0's pins where the registers stood before the move, and two wire
  buffers back east to the register. The run was stopped in its clock
  stage.
- Engine-25 adds the cone: a register moved toward the memories takes with
  it the gates in front of its D input whose output drives that logic
  alone, up to four gates deep (``feed_cone_depth``): 32 cells for each
  scalar register of tiles 0 to 3 and 96 for tile 0's preload registers.
  Placement ended at +6.2 ps (92,265 cells, 15,285.9 um2), the place
  stage's first repair starting at -206.8 ps on ``acc_out_data[161]`` as
  in engine-23, not on the preload registers.

Engine-25 against engine-23 (slow corner unless named):

=======================  ====================  ======================
Figure                   engine-23             engine-25
=======================  ====================  ======================
clock tree: setup        -54.8 ps (-1.38 ns)   -54.8 ps (-1.26 ns)
clock tree: hold FF      +2.4 ps               +2.5 ps
global route: overflow   1,141                 1,068 (M3 650, M6 286)
global route: setup      -215.6 ps (-9.99 ns)  -160.6 ps (-14.43 ns)
global route: setup FF   -33.1 ps              +57.2 ps
global route: hold FF    -18.8 ps (-0.14 ns)   -38.9 ps (-3.31 ns)
endpoints missing setup  537                   319
=======================  ====================  ======================

What the moves were for: tiles 2 and 3's scalar registers now meet (tile 3's
bit 14 +169.7 ps, from -44.5 ps), and tile 0's preload registers miss by
41.8 ps at 2 endpoints (from -104.4 ps at 32). What came instead, worst
first:

- ``u_sequencer/u_acc``'s head gate enable (-160.6 ps) and
  ``acc_out_data`` (193 endpoints, -141.3 ps, TNS -8.94 ns): the result
  arbiter's ``acc_out_ready`` at x 318 um into the accumulator's read
  logic at x 537 to 592 um and back west (to the gate at x 316 um, or to
  the data registers at x 436 um through two wire buffers). In engine-23
  the same group missed at 13 endpoints by up to 76.3 ps.
- The merge tree's gate copies (-153.3 ps): reset copy ``g_logic[21]`` at
  x 57 um into a gate copy at x 655 um, the same eleven cells as in
  engine-23 (-92.0 ps there) but about 60 ps slower in their wires.
- Tiles 4 and 5's scalar registers (30 endpoints, -134.8 ps), at their
  pins as before (x 408 um, where tiles 0 and 1's registers, half way,
  also stand; tile 0's miss at 9 more endpoints): the dS path's last wire
  buffer into tile 5's register jumps 114 ps from (527, 343) to
  (469, 246) um, a detour on these parasitics. In engine-23 tile 4's
  register met by +82.5 ps and tile 0's by +54.8 ps.
- Hold at FF: ``u_sram_qrow1``'s address (-38.9 ps) and the broadcast
  copies (``u_bcast/g_copy``, 34 endpoints, -34.7 ps) lead 371 endpoints.
  No hold repair runs at global route in this flow.

The moves did what they were for. The new misses are cross-die control
paths (the result arbiter into the accumulator's read logic, one reset
copy into gate copies across the die) and a detour in the spine, where
the registers of tiles 0, 1, 4 and 5 now stand together with their cones.
Their wires came out slower than in engine-23 while the overflow fell, so
the global route's layer use differs between the two runs; that was not
read further. The flow keeps engine-25's settings: the targeted paths
were read and met, and the new misses have causes of their own (the
cross-die control paths were already among engine-23's worst). No
detailed routing.
