Engine floorplan
================

The engine is a row of four tile columns between a west section and an east
section. Each column holds two tiles that face each other across the feeder
spine, with a band of memories outboard of each tile. The west section holds
the staged dQ pair and the port logic of the west edge. The L/D memory stands
in the south band between the pairs of columns 1 and 2, beside the operand
port. The
east section holds the six 256x128 memories that serve only the spine. All
sizes below are computed by the floorplan script from the tile's abstract and
the memories' abstracts, so they follow the tile when it changes. The figures
are those of run engine-4 with a tile of 137.32 x 91.53 um.

.. figure:: engine_placed.png
   :width: 100%

   The placed engine of run engine-20 (the L/D memory in the south band between columns 1 and 2): tiles and memories as hatched outlines, with the
   density of the standard cells from dark (empty) to red (full).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derived from
   * - Die
     - 748.55 x 442.53
     - core plus 2.16 on every side for the pins
   * - Column pitch
     - 148.12
     - tile width 137.32 plus a 10.8 channel
   * - Channel between the tiles of a row
     - 10.71 to 10.85
     - the tile placement snaps each tile's pins to their tracks
   * - Memory band (south and north)
     - 84.00
     - height of fakeram7_256x256
   * - Logic strip between band and tile row
     - 16.44
     - access logic and the Q or dO multiplexer
   * - Spine
     - 54.27
     - feeders, column copies and the merge tree; twice the plan's 27 um,
       since global routing overflowed at its centre in run engine-3
   * - Band pair
     - 81.50
     - 33.25 + a 15.0 pin channel + 33.25
   * - West strip
     - 10.80
     - clock entry, scan and west port registers
   * - West section
     - 92.30
     - west strip plus the staged dQ pair (81.50)
   * - East section
     - 48.44
     - two 16.72 memories and a 15.0 pin channel

Going up the die, the rows are the south band (84.00), the south strip
(16.44), tile row 0 (91.53), the spine (54.27), tile row 1 (91.53), the
north strip (16.44) and the north band (84.00). Going across, they are the
west strip, the dQ pair, a 10.8 gap, the four columns and a 10.8 gap to the
east pairs.

Tiles
-----

Tile t is placed in column t / 2. Even tiles form the south row in R0, so
their pin edge faces north onto the spine. Odd tiles form the north row in
MX, so their pin edge faces south onto the spine. The rows in the channels
between the tiles of a row are removed and the channels carry a hard
placement blockage, so they hold only routing and the power grid. The tiles
use M1 to M6, and the top crosses them on M7 only.

Memories
--------

Every fakeram macro has its pins on its left edge on M4. Each pair stands
with its pin edges facing a shared 15 um channel, which holds the access
registers and the hold buffers that the macro pins need.

.. list-table::
   :header-rows: 1

   * - Place
     - Left macro (pins east)
     - Right macro (pins west)
   * - South band, column c
     - ``u_sram_kv(2c)``, MY, against the strip
     - ``qrow0``, ``qrow1``, ``qcol0``, ``qcol1`` in columns 0 to 3, R0
   * - North band, column c
     - ``u_sram_kv(2c+1)``, R180, against the strip
     - ``dorow0``, ``dorow1``, ``docol0``, ``docol1``, MX
   * - West end of the south band
     - ``u_sram_dq0``, MY
     - ``u_sram_dq1``, R0
   * - South band, centred between the pairs of columns 1 and 2, against
       the strip
     -
     - ``u_sram_ld``, R0
   * - East end, at the north band
     - ``u_sram_p``, R180
     - ``u_sram_ds``, MX
   * - East end, at the spine
     - ``u_sram_dk0``, MY
     - ``u_sram_dk1``, R0
   * - East end, at the south band
     - ``u_sram_dv0``, MY
     - ``u_sram_dv1``, R0

The K/V macro of each column is 46.8 um tall and stands against the strip,
so the space between it and the die edge is open for logic next to the
south-edge ports. Rows are cut back 1.08 um from every macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um from the southwest corner)
     - Ports
     - Layers
   * - West
     - 3.2
     - ``clk``, at the corner
     - M4
   * - West
     - 5.2 to 82.2
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4, M6
   * - West
     - 86.2 to 194.9
     - ``dqr_*``, ``sem_*``
     - M4, M6
   * - West
     - 194.9 to 268.4
     - ``hclk``, ``hresetn``, AHB-Lite
     - M4, M6
   * - South
     - 94.5 to 329.4
     - ``res_*``, east of the staged dQ pair
     - M5
   * - South
     - 329.4 to 691.8
     - ``opin_*``, under columns 1.5 to 3
     - M5

Power
-----

The top's grid has M1 and M2 rails on the rows, M5 straps (0.12 um, 5.4 um
pitch) and M6 straps (0.288 um, 5.4 um pitch) over the logic, M7 straps
(0.544 um, 10.8 um pitch) across the whole die, and an M8 and M9 mesh of
1.6 um straps on a 12.5 um pitch. A macro grid on each tile drops vias from
the M7 straps onto the tile's M6 straps. A macro grid on each memory adds M5
straps over the macro and drops vias onto its M4 rails. Vias between M6 and
M7 use a cut pitch of 0.34 x 0.08 um and vias between M8 and M9 a cut pitch
of 0.114 um, which the kit's deck needs.

The bumps of each rail stand on a 50 um square, with the other rail's bumps
at the centres of the squares. Because the M9 pitch is 12.5 um, every 16 um
pad covers at least one M9 strap of its own rail. Sign-off is given three
points along each such strap under each pad.

M7 over the tiles
-----------------

Over a tile, M7 carries the tile's K/V bus, one Q or dO bus or the loader's
bus, and the grid's M7 straps, which take 1.4 of every 10.8 um. The share
of M7 tracks that global routing uses over each tile is written by the place
stage and given under Results.

Results
-------

The picture above is run engine-4's placement, with the spine at 54 um and
the tile's early views (its placed abstract of 137.32 x 91.53 um and its slow
view). The merge tree's pair adders stand as clusters in the spine at each
column and its quad adders between columns 0 and 1 and between 2 and 3, as
the plan draws them; the west end holds the dQ staging and the ports. The
north strip and the space between the band pairs are nearly empty: the
bands, set by the 84 um height of the 256x256 macros, and not the logic set
the die's height.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Setup WNS (ps)
     - TNS (ns)
     - Global-route overflow
   * - engine-3
     - 27.27
     - -344.2
     - -86.0
     - 476,154, worst at the spine's centre
   * - engine-4
     - 54.27
     - -88.1
     - -10.3
     - 406,240, all vertical, over the tile rows only

Run engine-3's global routing overflowed at the spine's centre, where the
broadcast source, its column copies, the merge tree's last levels and the dQ
path meet; the spine was then doubled. In run engine-4 the spine and the
bands have no overflow. What remains lies over the tile rows, on M3 and M5,
which the tiles block, while M7 over the tiles is at 1% of its tracks: the
router does not lift those crossings to M7. The records are in
``runs/engine_first_place.rst`` and ``runs/engine_spine.rst``.

Timing is at the slow corner with the specification's 5% derates and 27 ps
of setup uncertainty, on placement parasitics and ideal clocks, against the
tile's early timing view. The memories' timing rests on their typical-only
Liberty, so it is an estimate.
