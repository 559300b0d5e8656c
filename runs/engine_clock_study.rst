Engine clock tree: trials of the tree alone (run engine-18's placement)
=======================================================================

Trials of the engine's clock tree on a copy of run engine-18's placed
database (``5_place.odb``, scripts of commit d5145fd; ``flow/engine/cts.tcl``
has not changed since). Each trial builds the tree as ``flow/engine/cts.tcl``
does, balances it, legalizes it and reads the slow corner on placement
parasitics with the clock propagated. No repair, global route or extraction
ran. The tile views are the interim ones that run engine-18 read
(``ENGINE_TILE_VIEWS_FROM=cts``, clock tree path 199.5 to 262.6 ps, mean
231.1 ps, which the balancing uses), except where the table says otherwise.
The trial scripts were scratch copies of the clock stage and are not kept in
the repository. Each took 8 to 12 minutes and 3.1 GB at two threads.

Arrivals are late arrivals at the slow corner with the 5% late derate, as
the stage reports them. A tile's flops are counted at its clock pin plus the
insertion delay of the routed tile of run tile-11 (218.6 to 294.3 ps, mean
246.9 ps). Flat insertion is the latest of the top's registers and the tile
flops, and flat skew is the spread over both, so tile-11's own spread of
75.7 ps is part of every flat skew. The memories are listed apart.

The first row reproduces run engine-18's report before its repairs exactly
(registers of ``clk`` 406.7 to 671.6 ps, mean 647.7 ps, memories 610.3 to
629.1 ps, tile pins 406.7 to 417.8 ps). The last version of the trial script, which
holds every variant, gives the same figures with the flow's settings.

What sets the insertion
-----------------------

The clock enters at (0, 3.2) um. The far column of tiles (tiles 6 and 7,
clock pins at x 604.3 um) is about 820 um away along the west edge and the
spine, and the top's furthest registers, in the bands at the east end, more
than 1,000 um.

- The trunk is a BUFx12f every 102.6 um of the spine (the 110 um step), 39.6
  ps a stage (26.1 ps in the cell and 13.5 ps in the wire), or 0.39 ps/um.
  It reaches the east end at 376.9 ps, after ten buffers.
- Below the trunk, a band node is reached back through a channel. The latest
  register of the unbalanced tree, ``u_sequencer/u_acc/tail_data[127]`` in
  the south band at x 618 um, arrives at 665.1 ps, of which 322 ps lie below
  its trunk tap:

  ::

       343.3  clk_trunk_8/Y       616.9, 221.5 um
       368.6  clk_branch_3/Y      fanout 5
       432.1  clk_node_6_0/Y      71 um back west to the channel
       490.7  clk_node_6_2/Y      down the channel
       553.8  clk_node_6_3/Y      fanout 12
       604.4  u_tail_gate/u_cell_1/GCLK
       665.1  tail_data[127]/CLK  two levels of the builder's tree

- Two node buffers of the south band drive 11 and 12 loads, and their taps
  50 um away see 108 and 132 ps of wire (``clk_node_14_tap_4``,
  ``clk_node_2_tap_5``).
- Unbalanced, the top's registers arrive at 284.8 to 665.1 ps (mean 474.0).
  The balancing target, the 97th percentile, is 647.1 ps, so 1,216 delay
  buffers add 174 ps to the mean register.
- Tile 6's clock pin arrives at 396.6 ps unbalanced (trunk tap 343.3 ps, the
  branch, and 28 ps of wire on the branch's net, which also runs to three
  node chains). Balanced at 231.1 ps ahead of the target, the tile pins sit at
  406.7 to 417.8 ps, so the latest tile flops arrive at 712.1 ps.

The estimate of some clock wires is pessimistic. A net that carries a tile or
memory clock pin gets the signal wire RC (0.032 kohm/um, 2.7 times M6's) in
these estimates: with the clock wires set to M7's RC, the wire from the
branch to tile 6 stays at 34.9 ps, and with the signal RC set to M6's it
falls to 17.2 ps. Tile pins then read up to 13.5 ps later and memory pins up
to 46.6 ps later than on the clock layers. Global routing will give the real
figure.

Trunk stages
------------

Slow corner, unbalanced tree, one stage of the spine:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Stage delay, cell + wire (ps)
     - ps/um
   * - BUFx12f every 102.6 um (the flow)
     - 39.6 (26.1 + 13.5)
     - 0.39
   * - BUFx12f every 143.7 um (150 um step)
     - 53.1 (30.0 + 23.1)
     - 0.37
   * - the same, clock wires estimated on M7
     - 49.2 (28.2 + 21.0)
     - 0.34
   * - BUFx16f every 179.6 um (200 um step)
     - 76.3 (29.8 + 46.5)
     - 0.42
   * - INVx13 every 51.3 um, per pair
     - 42.7
     - 0.42
   * - BUFx12f every 148.6 um, both tiles of a column on the tap
     - 102.8 (44.3 + 58.5)
     - 0.69

Trials
------

Balanced and legalized, slow corner, placement parasitics. The trunk steps
are 150 um unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Variant
     - Top registers min / max / mean (ps)
     - Memories (ps)
     - Tile pins (ps)
     - Tile flops min / max / mean (ps)
     - Flat insertion (ps)
     - Flat skew (ps)
   * - the flow (110 um step)
     - 630.5 / 671.6 / 647.9
     - 610.3 to 629.1
     - 406.7 to 417.8
     - 625.3 / 712.1 / 658.4
     - 712.1
     - 86.7
   * - 150 um step
     - 578.2 / 613.2 / 599.2
     - 559.6 to 579.9
     - 365.9 to 381.5
     - 584.5 / 675.8 / 622.0
     - 675.8
     - 97.6
   * - 150 um step, a buffer for each tile column
     - 576.8 / 605.5 / 592.9
     - 552.9 to 573.1
     - 351.2 to 369.2
     - 569.8 / 663.5 / 608.0
     - 663.5
     - 93.7
   * - the same with the routed tile's views (run tile-11, mean 233.3 ps)
     - 577.1 / 605.8 / 593.1
     - 553.2 to 573.4
     - 352.2 to 370.5
     - 570.8 / 664.8 / 609.2
     - 664.8
     - 94.0
   * - 150 um step, clock wires estimated on M7
     - 550.6 / 583.7 / 570.8
     - 534.9 to 553.2
     - 336.0 to 359.1
     - 554.6 / 653.4 / 593.1
     - 653.4
     - 102.8
   * - 150 um step, signal wires estimated at M6's RC
     - 570.7 / 606.1 / 592.0
     - 551.6 to 573.3
     - 356.5 to 367.2
     - 575.1 / 661.5 / 608.6
     - 661.5
     - 90.8
   * - ribs along the south strip, spine and north strip in turn up the west
       edge (110 um step)
     - 542.7 / 607.8 / 561.0
     - 521.2 to 547.2
     - 332.8 to 415.2
     - 551.4 / 709.5 / 607.5
     - 709.5
     - 166.8
   * - south and north ribs from the spine trunk's west edge
     - 549.5 / 580.8 / 568.2
     - 528.0 to 550.6
     - 334.9 to 394.6
     - 553.5 / 688.9 / 597.7
     - 688.9
     - 139.4
   * - ribs from a root of their own at the port, a buffer for each tile
       column
     - 538.7 / 569.2 / 556.4
     - 517.8 to 535.4
     - 315.5 to 373.5
     - 534.1 / 667.8 / 581.0
     - 667.8
     - 133.8

The ribs are trunks along the strips between the bands and the tile rows (y
94.5 and 348.6 um) that feed the band nodes straight, in place of the
channels. They take the top's unbalanced latest register from 604.6 to 569.1
ps, but the far tiles stay where the spine trunk puts them, so the skew
exceeds 100 ps.

Four variants were stopped before their balanced reading, each later than
the flow's:

- a trunk to the spine's centre with arms east and west (110 um step): the
  east end at 394.2 ps and the west end at 380.1 ps, tile pins 346.1 to
  437.9 ps, balancing target 696.7 ps.
- an INVx13 trunk every 55 um, tapped after every second inverter: tile pins
  up to 418.0 ps, balancing target 654.0 ps.
- a BUFx16f trunk at the 200 um step with a buffer for each tile column:
  tile pins up to 415.4 ps, the top's registers up to 686.5 ps unbalanced.
- the tiles straight on trunk buffers at their columns: tile pins up to
  501.2 ps, balancing target 757.4 ps. A wire buffer was also inserted on
  the first spine stage, 157 um long, by ``repair_clock_nets``.

Recommended change
------------------

Run the trunk and node chains at the 150 um step and hang each column's two
tiles on a buffer of their own at the column, fed from the nearest trunk
tap. In these trials that takes the top's registers from 647.9 to 592.9 ps
(mean) and the flat insertion from 712.1 to 663.5 ps, with the flat skew at
93.7 ps. It does not meet the specification's 600 ps: the far column's tiles
are clocked at 369.2 ps, and tile-11's tree adds up to 294.3 ps. The latest
flop is within 600 ps only if the far tiles' pins arrive by about 306 ps, or
by 353 ps with the tile's mean insertion. No trial came closer than 359.1 ps
(the M7 estimate).

Not tried: wide-wire rules for the trunk, which is horizontal and so on M4
or M6; feeding the gates and taps of the band nodes through smaller groups
(the 108 and 132 ps node wires); changing the gates' fanout or the
builder's levels below the gates; aiming the balance at the tile's measured
insertion (246.9 ps) instead of the view's mean (231.1 ps interim, 233.3 ps
routed). Of these only wider trunk wires would move the far tiles' pins,
which set the insertion.
