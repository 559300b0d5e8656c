Run engine-12: placement fixes for run engine-11's paths
========================================================

RTL of commit 8ba30d6 (four-stage pair adders, no pair carry register),
tile of run tile-6, 8 threads, ``make ENGINE=build/engine12 THREADS=8
engine-global-route``. Changes against run engine-11, each from
``runs/engine_paths.rst``:

- the floorplan reads the routed tile's LEF, so that the layout holds the
  abstract given to sign-off (run engine-10's macros check);
- the loader (core and operand port) and the write groups' two reset copies
  are held in a region between the operand pins and the south tile row
  during global placement, and the region is dropped after it;
- each tile's scalar register, its clock gate and its output inverters are
  moved to the tile's scalar pins after global placement;
- slew repair again after the tree stage's setup repair;
- hold repair on global-route parasitics, routed incrementally (it had not
  ended its first iteration after 30 minutes on 1,951 endpoints and was
  stopped with the stage, so the stage writes no database; the script no
  longer repairs there).

Two tries stopped before the run. In the first, the scalar registers moved
without their output inverters, which the placer had left at the east end:
tile 0's scalar path ran out and back (-396.8 ps, repair made no step). In
the second, detailed placement left 1,085 cells unplaced (DPL-0036): the
place stage's repair buffers and the operand port's input buffers belong to
no group, and the legalizer kept them out of the region.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-11
     - engine-12
   * - place, placement parasitics, SS
     - -0.0 ps
     - -19.9 ps (one endpoint, a scalar register's input)
   * - place, the stage's global-route parasitics, SS
     - -100.8 ps, TNS -1.0 ns, overflow 7,694
     - -288.3 ps, TNS -7.6 ns, overflow 7,728
   * - clock tree, placement parasitics: setup SS / hold FF
     - -309.5 ps (TNS -23.9 ns) / +8.1 ps
     - -85.9 ps (TNS -1.85 ns) / -3.9 ps
   * - global route: setup SS / hold FF, before hold repair
     - -399.4 ps (TNS -44.9 ns) / -40.9 ps
     - -255.8 ps (TNS -28.6 ns) / -37.6 ps (1,951 endpoints)
   * - global route overflow
     - 6,072
     - 8,207 (M3 4,538, M5 1,811, M7 1,151)

The loader's head-gate enable and the pair adders' first stages, run
engine-11's worst, are off the failing lists. After the tree, the worst
paths are the DQ reset copy into the merge tree's 50 gate copies along the
spine (-85.9 ps), the accumulator's ``return_dk`` (-38.8 ps) and the reset
copy into the scalar gates (-37.4 ps). The clock reaches the top's
registers at 397.4 to 656.1 ps (mean 640.5), the memories at 598.3 to
626.1 ps and the tile pins at 397.4 to 414.6 ps.

On global-route parasitics the worst paths are now the ones that the
loader's place at the south port lengthens, and registers that drive far
across the die:

- ``kv_read_ahead`` (sequencer, in the spine) through the loader at the
  port into the north band's write enables: -255.8 ps;
- the write groups' reset copy at the port into the north groups' gates:
  -226.5 ps;
- the DQ reset copy into the merge tree's gate copies: -212.5 ps;
- the operand port's head data into the LD memory's write data (north-west
  corner): -193.1 ps;
- the P memory (east end) into tiles 0 and 1's scalar registers, now at
  the tiles: -176.2 ps.

Next: the loader's core in the spine above the port rather than at it
(run engine-13 tried it in a worktree of its own and failed in detailed
placement, since that worktree predates the commit that drops the region
after global placement; before legalization its repair read -30.1 ps on
placement parasitics, against engine-12's -7.4 ps at the same step, so the
idea has no verdict yet); reset copies per
write group and per stretch of the merge tree's gates (RTL, the reset
synchronizer's logic copies); tiles 0 and 1's scalar registers half way
between the P memory and the tile. No detailed routing: timing is not
near met.
