Runs engine-17 and engine-18: a stage ahead of each reset copy, and the far write groups
========================================================================================

Both runs have the RTL of commit d5145fd, where each compute reset copy has
a register of its own ahead of it in place of the synchronizer's one shared
stage, from a new synthesis (`build/engine17`) and the tile of run tile-11
with the same two interim inputs as runs engine-14 and engine-15: the placed
tile's early abstract in the floorplan and tile views from its clock stage
(``runs/engine_14.rst``). 4 threads each, beside the tile's detailed routing
(12 threads) and a CI run, so their stage times are long.

Run engine-17: the far write groups moved
-----------------------------------------

First try, commit d1ea32a: each far write group (the L/D write register and
gate, and the north write groups 1, 3, 5 and 7) in an inclusive placement
region 30 um wide across the spine around the point half way from the
operand pins to its memory, during global placement. The placer stopped at
its first iteration::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0200.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It gave each of these regions a negative target density: it counts nearly
the whole spine as taken (the loader's core region, 115 um wide, got 0.99).

Second try, commit 27d8882: after global placement each group (1,141 cells
in all) moves as a whole, keeping each cell's place relative to the
others, so that its centroid stands half way from the port's head
registers to its memory, inside the spine (the L/D group by 95.5 um east
and 132.9 um south, the north groups by 159.5 um south). The spine's cell
area stayed at 8 to 35% of its rows in every 50 um column. The moved
registers' output nets to their memories grew from about 2 um to about
300 um each, and the total half-perimeter wire length rose by 8.8% over run
engine-18's (210.9 mm). The place stage's first repair (slew, capacitance
and wire length) printed no line past its first in 115 minutes, where run
engine-18's took about 55 minutes beside the same runs; a stack sample
showed it in ``RepairDesign::repairNet`` updating parasitics. It was
stopped. Run engine-16's move to one point stopped in the same repair, so
the stop follows the move, not the machine's load. The move is out of the
flow again (commit 0c9016b). What in the moved nets slows the repair was
not found.

Run engine-18: the reset stages alone
-------------------------------------

The scripts of commit d5145fd (those of run engine-15), from run engine-17's
scan database, in a checkout of that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-15 (4030066)
     - engine-18 (d5145fd)
   * - place, placement parasitics, SS
     - +3.6 ps
     - +4.2 ps
   * - place, the stage's global-route parasitics, SS
     - -89.9 ps, TNS -1.18 ns, overflow 644
     - -69.0 ps, TNS -1.02 ns, overflow 1,123
   * - clock tree, placement parasitics: setup SS / hold FF
     - -47.1 ps (TNS -0.22 ns) / +0.7 ps
     - -30.7 ps (TNS -0.18 ns) / +5.2 ps
   * - global route: setup SS / hold FF
     - -179.3 ps (TNS -9.3 ns) / -25.8 ps
     - -187.6 ps (TNS -19.8 ns) / -31.8 ps (TNS -1.16 ns)
   * - global route overflow
     - 407
     - 540 (M3 329, M5 161, M6 28, M4 11, M2 6, M7 5)

After the tree the reset copies are off the list but one (copy 21 into the
merge tree's gate, -7.5 ps). The worst are the port inputs ``res_ready``
into ``dq_sent`` (-30.7 ps) and ``dqr_valid`` into the dQ stage's
``accepted`` (-24.0 ps), the port's ``head_kind`` into the L/D write gate
(-22.3 ps) and ``cfg_scale`` into tiles 6 and 7 (-11.5 ps). The clock
reaches the top's registers at 405.8 to 667.1 ps (mean 646.2), the
memories at 606.9 to 627.9 ps and the tile pins at 405.8 to 417.1 ps.

On global-route parasitics the operand port's head registers into
``write_ld_data`` beside the L/D memory at the north-west corner lead again
(-187.6 ps, and seven more of them among the report's worst twenty, down to
-85.6 ps), then the accumulator's
``dv_owed`` into the step scheduler's ``khalf`` (-143.6 ps), the P memory
into tile 3's scalar register (-124.6 ps), the L/D feeder's
``tile_row_value`` into tiles 6 and 7 (-106.0 and -101.1 ps), ``dqr_valid``
into ``accepted`` (-103.8 ps) and the head data into ``g_write[7]``
(-96.0 ps). Hold at FF: the L/D feeder's ``select_copy`` into
``tile_row_value`` (-31.8 ps) and the dQ stage's counters (-23.2 ps). TNS
doubled against run engine-15 with the same placement scripts; the two runs
differ in their synthesis (the reset stages), and which paths make up the
difference was not compared. No detailed routing: timing is not near met.

The L/D memory's corner sets both of its worst paths: the write from the
operand port at the south centre and the feeder's read into the east
tiles each cross about 600 um. Both of this period's placement fixes for the
write (runs engine-16 and engine-17) stopped the place stage's repair.
Left for the next run: the L/D memory nearer the port and the spine, which
changes the floorplan of the plan and needs its review, or a second write
register stage with the read announcement a cycle earlier, which changes
the RTL.

A worked reading of the first (no tool run; lengths are Manhattan
distances on run engine-18's placement, with the tile rows as obstacles):
the L/D memory in the south band's gap between column 1's pair (``qrow1``
ends at x 363.5 um) and column 2's (``kv4`` starts at x 430.6 um), centred
(x 388.7 to 405.4 um), its top against the south strip, in R0 with its
pins to the west. The longest write path falls from about 651 um to about
280 um and the longest read path (to tile 6) from about 803 um to about
447 um. Four things come with it:

- the floorplan target check lists L/D as R180 with its pins east, and the
  floorplan page, the plan's drawing and the top-level page's write
  register table name the north-west corner: all change with it;
- the 4:1 word select in front of ``write_ld_data`` sits in the loader's
  core, which the flow holds in the spine, so the write path would still
  run from the port up to the spine and back (about 280 um, crossing tile
  row 0 twice); a copy of ``ld_word`` beside the head registers, with the
  select at the port, would make it about 31 um;
- the site lies in the operand port's placement region, which global
  placement closes to cells outside the port's group, so the L/D write
  register, its gate and the address multiplexer would land west of the
  region's edge unless they join the group (they then need names that a
  pattern can find, such as a small module of their own);
- the L/D memory's 64 read bits and 9 control bits would cross tile row 0
  near the channel between tiles 2 and 4, directly above the macro, whose
  M1 to M4 blockage makes wires jog in the south strip; that channel's use
  should be measured in the first run.
