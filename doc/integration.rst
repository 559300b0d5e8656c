Integration notes
=================

``fab_engine`` is a hard block of one compute cluster. It takes the saved
Q, K, V, dO, L2 and D of one attention head from the cluster memory and
returns dQ, dK and dV. You connect it to the cluster memory on the south
edge, to the network interface and the fabric on the west edge, to the
cluster's clock spine at the southwest corner, and to the power bumps
above it. The ports, registers and their behaviour are specified in the
engine interface page.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Connect to
   * - Operand-in
     - ``opin_*``
     - south, east part
     - ``clk``
     - cluster memory
   * - Result-out
     - ``res_*``
     - south, west part
     - ``clk``
     - cluster memory
   * - Running-dQ return
     - ``dqr_*``
     - west
     - ``clk``
     - network interface
   * - Semaphore
     - ``sem_req_*``, ``sem_gnt_*``
     - west
     - ``clk``
     - network interface
   * - AHB-Lite slave
     - ``hsel`` to ``hrdata``, ``hresetn``
     - west
     - ``hclk``
     - fabric
   * - Clocks
     - ``clk``, ``hclk``
     - west, ``clk`` at the southwest corner
     -
     - cluster clock spine, fabric clock
   * - Reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, near the southwest corner
     - ``clk``
     - cluster reset, test controller

Clocks
------

``clk`` is the compute clock at 1.1 GHz (909 ps). Its pin is on M4 at the
south end of the west edge, where the cluster spine ends. Inside the engine
the tree runs from that pin to the tiles' internal flops with at most 600 ps
of insertion delay and at most 100 ps of skew across top and tiles, the
specification's targets that keep the engine in step with its neighbours.
The insertion delay of the built tree is in the engine's timing view.

``hclk`` is the fabric clock at 500 MHz (2 ns) and reaches only the AHB-Lite
register block. It is asynchronous to ``clk``, and you need no phase
relation between the two, since every crossing is synchronized inside.

In scan shift every clock runs at 200 MHz (5 ns). Keep both clocks running
while their resets are low, because every flop of the engine is reset
synchronously.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Both
are active low and may be asserted at any time. Each passes through a
two-flop synchronizer of its own clock, so hold it low for at least two
cycles of that clock. The ports of a domain stop taking transfers one cycle
before its logic enters reset, and every valid and ready that the engine
drives is low while it is in reset (``hreadyout`` stays high with an OKAY
response, except for an access held as the engine interface gives under
Resets), so you see no transfer from a domain in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - What you do
   * - ``rst_n`` alone
     - Clears every buffer, counter, staged dQ and the pass in progress,
       and withdraws a pending semaphore request. The fabric side clears
       BUSY, sets ABORTED if BUSY was set and shows COMPUTE_RESET.
     - Wait until COMPUTE_RESET clears, then start the pass again and send
       its operands from the beginning.
   * - ``hresetn`` alone
     - Returns every register to its reset value. A running pass continues
       with its captured configuration, BUSY follows it, and its end sets
       no DONE.
     - Wait until BUSY clears before you write the configuration again.
   * - Both
     - The engine comes up idle with every register at reset. No pass
       starts because of a reset.
     - Configure and start as below.

The engine interface page, section Resets, gives the full behaviour.

Port timing
-----------

The specification's budgets give the part of the 909 ps cycle that your
logic outside the block may use. Each counts from the mean clock arrival at
the engine's registers, not from the ``clk`` pin, so balance your registers
on these paths to the engine's insertion delay. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - Operand-in (``opin_*``)
     - 360 ps
     - 410 ps
     - ``clk``
   * - Running-dQ return and semaphore (``dqr_*``, ``sem_*``)
     - 450 ps
     - 410 ps
     - ``clk``
   * - Result-out (``res_*``)
     - 450 ps
     - 410 ps
     - ``clk``
   * - AHB-Lite (``h*``)
     - 1.0 ns
     - 1.0 ns
     - ``hclk``
   * - Every other port, functional mode
     - 450 ps
     - 410 ps
     - ``clk``
   * - Every port, scan shift
     - 1.5 ns
     - 1.5 ns
     - every clock at 5 ns

The engine is timed with a BUFx4_ASAP7_75t_L driving each input and 10 fF
on each output. A weaker driver, a longer wire or a larger load eats into
your budget.

Running a pass
--------------

Software runs a pass as follows.

1. Read STATUS and wait until BUSY and COMPUTE_RESET are both clear.
2. Write QUERY_BLOCKS and KEY_BLOCKS (each the count minus one), KEY_BASE
   (the global number of the first key block) and SCALE, the FP32 constant
   c = (softmax scale) x log2(e).
3. Write 1 to CTRL bit 0 (START). BUSY is set by that write.
4. Send the operands in the order of use: key block j's K and V, then its
   query blocks 0 to QUERY_BLOCKS, then key block j + 1. A query block is
   its Q and dO blocks in row and in column order and its L/D block, with
   L2 = L x log2(e) and D = rowsum(dO x O) in FP32. Operands may arrive
   before START.
5. Serve the semaphore requests and return the running dQ of each query
   block for every key block whose global number is not 0.
6. Take the result blocks from result-out and sort them by ``res_kind``
   (0 dQ, 1 dK, 2 dV). dQ blocks leave in step order. A key block's dV and
   dK leave after its last step and may come between dQ blocks.
7. Wait for DONE in STATUS, then read ERROR and write 1 to clear each bit
   that is set.
8. Multiply the final dQ of each query block and every dK by the softmax
   scale. The engine returns them without it. dV needs no scaling.

The engine keeps one step every 5,120 cycles while the outside keeps the
bounds of the engine interface page, section Latency bounds:

.. list-table::
   :header-rows: 1

   * - Outside the block
     - Bound
   * - Next query block (1,040 beats)
     - in full before the current step ends
   * - Next key block (256 beats)
     - in full before the current key block's last step ends
   * - Grant, and for J > 0 the first return beat
     - within 3,000 cycles of ``sem_req_valid`` rising, then one return
       beat every two cycles
   * - Result-out
     - one beat every two cycles for dQ, and a key block's dV and dK
       (512 beats) within 2,500 cycles of the end of its last dK phase

When the outside is slower, the engine waits and loses nothing.

Scan
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - tile t, four chains (t = 0 to 7)
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - top, on ``clk``
   * - ``scan_in[40]``, ``scan_out[40]``
     - top, on ``hclk``

Every flop except the reset and clock-domain synchronizers is on a chain,
and no chain holds more than 2,000 flops or mixes clocks. In shift, hold
``test_mode`` and ``scan_en`` high and run every clock at 5 ns. In
functional operation tie ``test_mode`` and ``scan_en`` low. The scan ports
are on the west edge near the southwest corner.

Power
-----

The engine has one supply pair, VDD and VSS, for the logic and the
macros. Feed it from above through bumps on a 50 um pitch for each rail,
with VDD and VSS interleaved, over the whole block. Each bump lands on the
engine's M9 straps under its 16 um pad. The specification allows 3% static
drop on each rail, shared as 1% inside a tile and 2% at the top, counted
from the bumps, so the drop above them is the cluster's. The engine's
power for this analysis counts 5 mW for each 256x256 macro, 3 mW for each
64x256 or 256x128 macro and 1.5 mW for the 128x64 macro, all estimates.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Engine
   * - GDS and LEF
     - yes
     - yes
   * - Liberty, slow and fast corners
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, ``func`` and ``shift`` modes
     - yes
     - yes
   * - Stage-slack table of the dot path
     - yes
     -
   * - Table of register copies and their originals
     - yes
     - yes

You place the engine as one block. The tile's views serve the engine's own
flow.

Estimates
---------

The fakeram macros come with a Liberty at the typical corner only. Every
figure that rests on it is an estimate: the macro access and setup times
in the engine's timing at the slow and fast corners, the engine's Liberty
view wherever a path passes a macro, the hold margin at the macro pins, the
macro power above and the IR drop computed from it.
