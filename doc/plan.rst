Attention-backward engine
=========================

The engine computes dQ, dK and dV of one attention head for the backward
pass of a training accelerator. It keeps one block of 32 keys (K, V)
resident while blocks of 64 query rows (Q, dO, L2, D) stream past, with a
head dimension of 64. Every sum has a fixed order, so a rerun gives the same
bits. The engine runs on a 1.1 GHz compute clock (909 ps) and is hardened
in ASAP7 as eight identical tiles, hardened once and placed eight times,
under a top level (``fab_engine``) that holds 25 SRAM macros and the shared
logic.

This page is the specification's plan: sizes, schedule, floorplan, clocking,
power and test. The ports and registers are specified in the interface page,
the arithmetic in the arithmetic page, the tile's control in the tile page
and the top's units and memories in the top-level page.

Throughput
----------

A step is one query block against the resident key block. Tile t owns keys
4t to 4t+3 and runs 16 lanes, one BF16 product each per cycle. A step has
five phases, each of 64 x 4 x 64 = 16,384 products per tile, so each phase
takes 16,384 / 16 = 1,024 cycles and a step takes 5,120 cycles. The engine
does 8 x 16 = 128 products per cycle as long as no bubble enters between
phases or steps.

.. list-table::
   :header-rows: 1

   * - Phase
     - Computes in tile t
     - Broadcast operand
     - Tile's own operand
     - Result
   * - S
     - S[q][k] over d, then P
     - Q row word
     - K row word
     - P memory, BF16
   * - dP
     - dP[q][k] over d, then dS
     - dO row word
     - V row word
     - dS memory, BF16
   * - dV
     - dV[k][d] += sum over q of P[q][k] dO[q][d]
     - dO column word
     - P column (column buffer)
     - dV memory, FP32
   * - dK
     - dK[k][d] += sum over q of dS[q][k] Q[q][d]
     - Q column word
     - dS column (column buffer)
     - dK memory, FP32
   * - dQ
     - dQ_t[q][d] = sum over the tile's 4 keys of dS[q][k] K[k][d]
     - none
     - dS row and K sub-block
     - merge tree, then staging

The step's port traffic is small next to its 5,120 cycles: operand-in
carries 4 x 256 + 16 = 1,040 beats for a query block (20%), plus 256 beats
for each key block, and result-out carries 512 dQ beats (10%) plus 512 dK
and dV beats for each key block.

LANES is a parameter of the dot path. Only 16 lanes divide the 64-term dot
products into whole groups, so any other value pads a group with zeros and
misses the 8 x LANES products per cycle. The first synthesis settles LANES at
16 (see First synthesis).

Latency bounds
~~~~~~~~~~~~~~

The staged dQ holds one step's partial. The dQ phase of step n+1 starts
5,120 cycles after that of step n. Step n's last partial is staged about
1,024 + 30 cycles after its dQ phase starts, and the merge then needs 1,024
cycles at half rate, so the request, the grant and the first return beat
must fit in 5,120 - 1,054 - 1,024 = 3,042 cycles. The interface page rounds
this to 3,000 cycles. A later grant stalls the engine at the next dQ phase
and loses no data.

Memories
--------

All 25 memories are single-port fakeram macros of the kit, at the top. Their
Liberty is typical only, so every timing and power figure that rests on them
is an estimate. The sizes follow from the blocks they hold:

.. list-table::
   :header-rows: 1

   * - Content
     - Bits
     - Macro
     - Count
   * - Q or dO block, row or column order, two buffers
     - 64 x 64 x 16 = 65,536
     - fakeram7_256x256
     - 8
   * - K and V of a tile's 4 keys, two key blocks
     - 2 x 2 x 4 x 64 x 16 = 16,384
     - fakeram7_64x256
     - 8
   * - P, dS
     - 64 x 32 x 16 = 32,768
     - fakeram_256x128
     - 2
   * - dK, dV running sums
     - 32 x 64 x 32 = 65,536 each
     - fakeram_256x128
     - 4
   * - Staged dQ
     - 64 x 64 x 32 = 131,072
     - fakeram7_256x256
     - 2
   * - L2 and D, two buffers
     - 2 x 64 x 64 = 8,192
     - fakeram7_128x64
     - 1

The word layouts are in the top-level page. The memory schedule, which shows
that no single-port macro is asked for a read and a write in one cycle, is
in the memory schedule page.

Floorplan
---------

Tile
~~~~

The tile is a 1.5:1 rectangle at 60% starting utilization, routed on M1 to
M6. All its signal pins are on one long edge, on M5, in bus order. In the
engine that edge faces the feeder spine: the south row of tiles stands in
R0 and the north row in MX. The tile size comes from the first synthesis.

Engine
~~~~~~

.. code-block:: text

          +----+------------------------------------------------+--------+
   north  |    | KV1 dO    | KV3 dO    | KV5 dO    | KV7 dO    | P  dS  |
   band   +----+------------------------------------------------+        |
          |    | tile 1    : tile 3    : tile 5    : tile 7    | dK dK  |
   west   |AHB |============ feeder spine =====================|        |  east
   ports  |    | tile 0    : tile 2    : tile 4    : tile 6    | dV dV  |
   south  +----+------------------------------------------------+        |
   band   |dQ dQ| KV0 Q    | KV2 Q   LD| KV4 Q     | KV6 Q     |        |
          +----+------------------------------------------------+--------+
     clock entry at the southwest corner; operand-in and result-out on
     the south edge; return, semaphore, AHB, scan and hclk on the west edge

Tiles 2c (south) and 2c+1 (north) form column c and face each other across
the spine. The spine carries the broadcast source, the four column copies,
the K/V, P/dS and L/D feeders, the merge tree and the scheduler. The first
level of the merge tree sits between the two tiles of a column, the second
between columns 0 and 1 and between columns 2 and 3, and the last at the
centre. Channels between neighbouring tiles of a row are at most 12 um wide
and carry only routing and power.

In each column the tile's K/V macro and one Q (south) or dO (north) macro
stand in the band outboard of the tile as a pair, one of them mirrored so
that their pin edges face a shared channel of about 15 um. The channel holds
the memory access registers and the hold buffers that the macro pins need.
It opens into a logic strip between the band and the tile row, where the
four Q or dO outputs of the band are multiplexed onto one 256-bit bus to the
broadcast source. The six 256x128 macros serve only the spine and stand in
three pin-facing pairs at its east end, so their buses cross no tile. The
staged dQ pair stands at the west end of the south band, between the
west-edge return and semaphore ports and the south-edge result-out ports.
The L/D macro stands in the south band between the pairs of columns 1 and
2, beside the operand port that writes it; its feeder sits in the spine just
west of the loader's core, above the macro. (The first plan put it at the
west end of the north band; see the floorplan change on the design review
page.)

The tiles route on M1 to M6, so the top crosses a tile only on M7, which
runs north to south. Over a tile, M7 carries that tile's K/V bus, at most one
Q/dO or loader bus, and the via stacks of the power grid; over tile 2 or 4
it also carries the L/D memory's read and write buses to the spine. The top routes M1
to M7 and keeps M8 and M9 for power.

Clocks and resets
-----------------

``clk`` enters at the southwest corner, where the cluster spine ends. The
top's tree runs a trunk from there to the centre of the spine and an H-tree
over the two tile rows. The top's registers are balanced to the tiles'
internal flops, not to the tile clock pins: each tile's clock pin is tapped
earlier than the top's registers by the tile's own insertion delay, taken
from its timing view, so that a broadcast copy and the tile input flops it
feeds see the same edge. The budget is 200 ps inside the tile and 350 ps to
the tile's clock pin, 550 ps in all against the specification's 600 ps, with
at most 100 ps of skew across top and tiles.

``hclk`` reaches only the AHB-Lite register block at the west end of the
spine. Start crosses as a four-phase request, status and events cross by
two-flop synchronizers, and the configuration crosses as data held stable
while the request is high.

Each domain's reset passes through a two-flop reset synchronizer of its own
clock, for assertion and release alike, and every other flop has a
synchronous reset or none, since the kit has no scan flop with an
asynchronous reset. The synchronized reset is ORed into every clock-gate
enable, so flops behind a closed gate still see it.

Modes: ``func`` times ``clk`` at 909 ps (setup at the slow corner with 5%
OCV and 27 ps of uncertainty, hold at the slow and fast corners with 8 ps)
and ``hclk`` at 2 ns. ``shift`` times every clock at 5 ns with ``scan_en``
and ``test_mode`` held at 1.

Scan
----

Every flop except the reset and clock-domain synchronizers is on a chain. No
chain holds more than 2,000 flops or mixes clocks. Each tile has four chains
on its own ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has eight chains
on ``clk`` and one on ``hclk``, and all 41 chains reach top-level ports on
the west edge near the southwest corner. Clock gates are ICG cells whose test
enable is ``test_mode``.

Power
-----

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its power pins
are the M6 straps. The top adds M5 and M6 straps over its logic, M7 links to
the tiles' M6 pins and to the macros, and an M8 and M9 mesh. The cluster
feeds the engine from above through bumps on a 50 um pitch for each rail,
with VDD and VSS interleaved. Each bump is given to sign-off as several
points on the M9 straps under its 16 um pad. The specification's 3% static
drop is shared as 1% inside a tile and 2% at the top. The macros count 5 mW
for each 256x256, 3 mW for each 64x256 or 256x128 and 1.5 mW for the
128x64 (estimates).

First synthesis
---------------

This section records the cell counts of the first synthesis and the sizes
drawn from them.
