Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, each working concrete cases through it. The first table keeps the faults
they showed and what the design does about each. The second keeps the cases
of a later reading of the plan. A test named ``+test=NAME`` is a run of the
engine's testbench (see the verification page).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Refilling the tile's K sub-block through the one K/V port idles 3
       to 4 cycles at each of three sub-block changes, so a step takes at
       least 5,129 cycles (127.8 products per cycle)
     - The next K sub-block fills the free half of the column buffer while
       the current one is in use; the dS row register is double-buffered;
       the P/dS port and the dS memory run at 100% in dQ
     - ``+test=workload``: a steady step takes exactly 5,120 cycles
   * - DR-2
     - serious
     - A grant or return later than about 3,000 cycles, or result-out held
       off as long, lets a dQ phase overwrite the staged dQ, or a new key
       block's dV and dK phases overwrite unsent dK and dV
     - The scheduler holds a dQ phase until the staged dQ is merged, and a
       key block's first dV and dK phases until the previous dV and dK have
       been read for result-out; the interface page gives the bounds
     - ``+test=late_grant``, ``+test=resout_hold``
   * - DR-3
     - serious
     - With synchronous-reset handshake flops, ``opin_ready`` stays high at
       the edge after ``rst_n`` falls and the beat is counted by the sender
       but dropped by the loader
     - Every valid and ready at the edge is gated by the reset
       synchronizer's port enable, which falls a cycle before the logic
       enters reset
     - ``+test=reset_compute`` (reset in mid-traffic on each port, and a
       transfer in the first cycle after reset)
   * - DR-4
     - serious
     - A start toggle turns a reset of one domain alone into a start that
       nobody asked for; START during compute reset is accepted
     - Start is a four-phase request held until acknowledged; each reset is
       seen by the other domain; a start needs the request seen low after
       the compute side's reset; START during compute reset gets ERROR
     - ``+test=reset_compute``, ``+test=reset_fabric``
   * - DR-5
     - serious
     - BUSY reaches AHB four ``hclk`` cycles after START, so a driver that
       polls and rewrites the configuration corrupts the capture
     - BUSY is set by the START write itself; configuration writes and
       START while BUSY get ERROR
     - ``+test=ahb``
   * - DR-6
     - serious
     - A synchronous reset does not reach flops behind a closed clock gate,
       so ``res_valid`` stays high through reset with ``res_ready`` low
     - The synchronized reset is ORed into every clock-gate enable
     - ``+test=reset_compute`` (reset with result-out held off); the
       four-state reset simulation starting with every unit gated
   * - DR-7
     - serious
     - 5,700 scan flops do not fit the first tile estimate of 85 x 57 um
       at 60% utilization
     - The tile and die sizes are drawn from the first synthesis
     - First synthesis counts (plan page); placed utilization report
   * - DR-8
     - serious
     - A tree balanced to the tile clock pins clocks the broadcast copies
       250 ps before the tile input flops they feed
     - The top's registers are balanced to the tiles' internal flops; the
       tile clock pins are tapped earlier by the tile's insertion delay
     - The project's flat skew and insertion script; flat timing across
       the hierarchy
   * - DR-9
     - serious
     - One IR source point per bump reads about 2.7% drop, over the top's
       2% share
     - Each bump is given to sign-off as several points on the M9 straps
       under its pad; the top grid is sized for 2%
     - Engine sign-off run, check ``ir``
   * - DR-10
     - serious
     - Fourteen unrotated macros in the north band leave no channel at the
       macro pins for access logic and hold buffers
     - Pin-facing pairs of K/V and Q or dO macros with a shared channel in
       each column; the six 256x128 macros at the spine's east end
     - Placed floorplan picture; hold at the fast corner after routing
   * - DR-11
     - serious
     - The softmax unit after a 13-cycle dot path puts P and dS at the tile
       output after more than 13 cycles
     - The 13-cycle bound covers every tile output including the softmax
       unit; the exponent maximum is formed alongside the multiply
     - ``+test=workload`` (exact results under the fixed schedule, which
       assumes 13 cycles); stage-slack table
   * - DR-12
     - minor
     - A grant that matches no request blocks the right one or is lost
       unrecorded
     - ``sem_gnt_ready`` stays high out of reset; a grant that matches no
       request is dropped and sets GRANT_ERROR
     - ``+test=wrong_grant``
   * - DR-13
     - minor
     - After a compute reset in mid-block, the rest of a return block
       becomes the start of the next running dQ
     - ``dqr_last`` and ``dqr_seq`` frame the return; beats of another
       number are dropped and set RETURN_ERROR
     - ``+test=reset_compute``, ``+test=early_return``
   * - DR-14
     - minor
     - M7 over one tile reached 61% before power
     - Bands drawn per column; the 256x128 buses no longer cross tiles
     - Global-route congestion report of the engine
   * - DR-15
     - minor
     - The insertion budget of 250 + 350 ps left no margin to 600 ps
     - 200 ps inside the tile and 350 ps to its pin
     - Flat insertion script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 34 24

   * - Case
     - Failing case
     - Design
     - Covered by
   * - 1
     - A running-dQ beat that arrives before admission is either taken as
       part of a later block after a compute reset, or dropped and then
       waited for forever
     - Every beat is taken into a register and compared with the pending
       request's number; a mismatch, or a beat while none is expected, is
       dropped with RETURN_ERROR; a match is held with ``dqr_ready`` low
       until the merge takes it
     - ``+test=early_return``, ``+test=reset_compute``
   * - 2
     - An asynchronous reset assertion changes port valids and readys at
       any point in the cycle, so a neighbour's flops can go metastable
     - Reset assertion is synchronized too; port valids and readys change
       only from ``clk`` flops, a cycle before the logic enters reset
     - ``+test=reset_compute`` (reset at arbitrary points in the cycle)
   * - 3
     - BUSY is wrong after either domain is reset alone during a pass
     - A compute reset clears BUSY and sets ABORTED; after a fabric reset
       BUSY is taken from the compute side's running state and the pass's
       end clears it without DONE
     - ``+test=reset_compute``, ``+test=reset_fabric``
   * - 4
     - The first AHB access after ``hresetn`` completes its address phase
       while the register block is still in reset, and is acknowledged but
       lost
     - The address phase is captured by flops that do not wait for the
       reset synchronizer, and its data phase waits with ``hreadyout`` low
       until the register block is out of reset
     - ``+test=reset_fabric`` (first access with ``hready`` driven by
       another slave)

Floorplan change: the L/D memory
--------------------------------

Run engine-18 read its two worst kinds of path on global-route parasitics at
the L/D memory, at the plan's place at the west end of the north band: the
operand port's head registers into ``write_ld_data`` (-187.6 ps at SS, about
650 um of wire) and the L/D feeder's ``tile_row_value`` into tiles 6 and 7
(-106.0 ps, about 800 um). The memory moved to the south band, centred in the
gap between the pairs of columns 1 and 2 (R0, pins west, its top against the
strip). The change was read against the requirements and the plan by a reader
with no part in it, who worked the lengths, track counts and regions of the
new place from run engine-20's floorplan and run engine-18's placement; no
layout tool was run for the reading. Its verdict was to accept with changes.
The length figures are Manhattan estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L-1
     - moderate
     - The operand port's placement region (x 360.7 to 475.8 um, up to
       the south tile row) now holds the macro and the whole 25 um gap in
       front of its pins, and global placement keeps every cell outside the
       port's group out of it: the 72 ``write_ld_*`` flops, the L/D write
       gate, reset copy ``g_logic[20]``, the address and enable multiplexer
       and the feeder's read selects land 32 to 51 um from the macro pins
       at best
     - None yet: no setup miss is shown (the write and read paths are
       estimated at +200 ps or more); a module of its own for the L/D
       access logic, which the port's group could name, is left for a later
       RTL change
     - Setup and hold at ``write_ld_*`` and at the macro pins in run
       engine-20
   * - L-2
     - moderate
     - The 4:1 word select in front of ``write_ld_data`` stays in the
       loader's core, which the flow holds in the spine, so the write runs
       from the port up to the spine and back down (about 326 um, crossing
       tile row 0 twice) where a select at the port would take about 31 to
       75 um
     - None yet: the fix (a copy of ``ld_word`` at the port and the select
       there) changes the RTL; the reading shows no setup miss from the
       round trip
     - Setup into ``write_ld_data`` in run engine-20
   * - L-3
     - minor
     - The L/D buses now cross tile row 0 (about 112 to 144 nets), where
       the plan allowed a tile only its K/V bus and one Q/dO or loader bus
       on M7; over tile 2 M7 would carry about 627 nets of 2,152 tracks
       (29%), and the channel between tiles 2 and 4 has 315 M3, 236 M5 and
       177 M7 tracks
     - The plan's M7 sentence names the L/D buses
     - Congestion over x 355 to 403 um in run engine-20
   * - L-4
     - minor
     - The macro's M1 to M4 blockage lies under the whole open width of
       the channel between tiles 2 and 4, so M3 wires from the port jog in
       the south strip there
     - None before a run; if the strip overflows there, the macro moves
       east to x 402.678 um, clear of the channel
     - Strip congestion at x 386 to 403 um in run engine-20
   * - L-5
     - minor
     - The loader's core fills the centre of the spine, so the L/D
       feeder lands west of it, about 325 to 350 um from the pins of tiles
       6 and 7 rather than about 225 um
     - The plan says where the feeder lands
     - ``tile_row_value`` paths into tiles 6 and 7 in run engine-20
   * - L-6
     - moderate
     - The east edge of the operand port's region (x 475.8 um) leaves
       only 1.94 um of the pin channel of ``u_sram_kv4`` and
       ``u_sram_qcol0`` outside it, where ``g_write[4]`` and the hold
       buffers of those pins stand; run engine-18's overflow in the south
       band piled up there (29 tracks, 33 used at 478.2, 85.5 um). This is
       older than the move.
     - None yet; ending the region west of ``u_sram_kv4``, or a group of
       its own for ``g_write[4]``, is for the next placement change
     - Congestion at x 463 to 495 um in run engine-20
