Verification
============

The engine's testbench is ``fab_engine_tb`` (``tb/fab_engine_tb.sv``), with
the AHB-Lite master ``fab_tb_ahb_master`` and the compute port monitor
``fab_tb_port_monitor``. It was written from the Engine interface page alone.
It plays every neighbour of ``fab_engine``: the operand source, the network
that grants the semaphore and returns the running dQ, the result sink and an
AHB-Lite master on a bus with another slave. It checks what it sees against
the interface page, and every result beat bit for bit against the vectors in
``tests/cases``, which the reference model writes.

Running
-------

You build the bench with Verilator from the project root and run one test
at a time::

    verilator --binary --timing --timescale 1ns/1ps --top-module fab_engine_tb -Irtl \
        rtl/fab_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/tile/*.sv rtl/top/*.sv rtl/fab_engine.sv \
        tb/fab_tb_ahb_master.sv tb/fab_tb_port_monitor.sv tb/fab_engine_tb.sv
    obj_dir/Vfab_engine_tb +test=workload +period_ns=0.909

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run (see Runs)
   * - ``+seed=N``
     - Seed of the bench's own random stalls (default 1)
   * - ``+case=NAME``
     - Another vector case for ``workload``, ``backpressure``, ``late_grant``
       or ``resout_hold``
   * - ``+period_ns=X``
     - ``clk`` period (default 0.909); ``hclk`` is always 2 ns
   * - ``+max_errors=N``
     - Errors before the run stops (default 25)

A run prints its progress, one ``BENCH FAIL`` line for each failed check,
and ``BENCH PASS`` as its last line only when no check failed. A watchdog
ends a run that hangs. Sign-off runs the list of runs that ``designs/engine.json``
gives.

The bench drives its inputs just after the falling edge of their clock,
because Verilator runs a nonblocking assignment of an initial process as a
blocking one, which would race with the design's flops. It samples at the
rising edge. Only ``rst_n`` and ``hresetn`` move at other times: they are
asserted and released at random points inside the cycle, at least 10 ps from
either edge.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Check
   * - Results
     - Every beat equals the next expected beat of its kind, with
       ``res_kind`` and ``res_last``. Blocks are never interleaved. The dV
       block of key block j leaves after the dK block of j-1, and the dK
       block of j after the dV block of j. No beat leaves while no pass runs.
   * - Merge order
     - A dQ block leaves only after its step's grant was taken, and beat b of
       a merge only after return beat b was taken. A step's request rises only
       after the dQ block of the step before it has left, carries the number
       of ``steps.hex``, and rises no earlier than (k + 1) x 5,120 cycles after
       START for step k.
   * - Handshakes
     - ``res_valid`` and ``sem_req_valid`` stay high with stable data until
       taken. ``opin_ready``, ``res_valid``, ``dqr_ready``, ``sem_req_valid``
       and ``sem_gnt_ready`` change only at ``clk`` edges. ``sem_gnt_ready``
       is high while the ports are open (see Resets). ``dqr_ready`` is high
       from edge 10 after ``rst_n`` rises while no request is pending.
       ``opin_ready`` is low in the three cycles after an L/D beat.
   * - Resets
     - Every valid and ready of the ``clk`` ports is low at every edge from
       edge 5 after ``rst_n`` falls to edge 8 after it rises. The ports are
       open, with ``sem_gnt_ready`` high and valid data held until taken, at
       edges 1 to 3 after the fall and from edge 10 after the release.
       ``hreadyout`` is high and ``hresp`` low from edge 5 after ``hresetn``
       falls to edge 8 after it rises, except for a held access.
       ``hreadyout`` and ``hresp`` change only at ``hclk`` edges.
   * - AHB-Lite
     - Every transfer completes without a wait state, except an access held
       by the fabric reset. A held access waits with ``hreadyout`` low and
       ``hresp`` OKAY through edge 7 after ``hresetn`` rises and stops
       waiting by edge 14. An ERROR response is one cycle with ``hreadyout``
       low and ``hresp`` high, then one with both high, except that one whose
       first cycle ends at the first edge with ``hresetn`` low ends at the
       next edge with OKAY.
   * - Pass end
     - STATUS keeps BUSY until every result beat has arrived and then reads
       DONE alone. STEPS equals the steps of the pass. Every operand beat was
       taken.

The reset edges follow the table in the Resets section of the Engine
interface page, where edge 1 is the first rising edge after the reset input
changes. Because the synchronizer may take a change one edge late, the
bench allows one edge more at every step: the ports may still transfer at
edge 4 after the fall and may stay closed at edge 9 after the release, and a
grant or return beat held through the reset must be taken at edge 9 or 10.
A transfer at edges 1 to 4 after the fall is legal and lost with the reset,
so the bench still checks its data but expects nothing of it afterwards.

The page says that the register block leaves reset at edge 12 or 13 after
``hresetn`` rises, or one edge later, and that an access held meanwhile
completes at that edge. The bench requires a held access to stop waiting by
edge 14. After power-up the bench makes its first access at edge 15, which
must then have no wait state.

Where the page gives no number, the bench uses these: compute error bits
are read with the address phase on the fifth ``hclk`` edge after the event,
STATUS is read six ``hclk`` edges after ``rst_n`` falls, and COMPUTE_RESET
must clear within 20 reads after ``rst_n`` rises.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Run
     - Covers
     - What it does and checks
   * - ``+test=workload``
     - DR-1, DR-11, power activity
     - Case ``workload`` (4 steps, two key blocks, J = 0 and J > 0 merges)
       with every neighbour keeping pace. Each step, from request to request,
       takes exactly 5,120 cycles. Prints ``FIGURE lanes`` (ID register),
       ``FIGURE products_per_cycle`` (5 x 64 x 32 x 64 products per step over
       the measured steps), ``FIGURE step_cycles`` and the window
       ``FIGURE steady_from_ns`` to ``FIGURE steady_to_ns``.
   * - ``+test=backpressure +seed=1``, ``+test=backpressure +seed=2``
     - DR-2
     - Case ``keybase`` with random gaps on operand-in and the return,
       random ``res_ready`` and ``sem_req_ready``, grants up to 4,000 cycles
       late (the first past 3,200), returns before or after the grant. The
       two seeds give two different draws.
   * - ``+test=late_grant``
     - DR-2
     - Case ``keywrap``: the J = 255 grant comes 6,000 cycles after the
       request and its return 500 cycles later, and the J = 0 grant 4,000
       cycles late. The next dQ phase must wait; results stay exact.
   * - ``+test=wrong_grant``
     - DR-12
     - Grants with no request pending, nine pairs of stray grants and six
       pairs of stray return beats in consecutive cycles (each pair must set
       its bit), ERROR as RW1C (a write of 0 keeps it), two and then one
       operand beat of kind 7 (OPERAND_ERROR, the pass unharmed), a return
       beat for a J = 0 step, a grant of another number followed by 300
       cycles in which no result may leave, another one in the cycle before
       the right grant and a duplicate in the cycle after, and a grant after
       the pass. Case ``small``.
   * - ``+test=resout_hold,pass_end``
     - DR-2, pass end
     - Case ``keybase``: ``res_ready`` low for 6,000 cycles across the key
       block change, with a block waiting. No data is overwritten. Then
       ``pass_end`` runs case ``keywrap`` twice (J = 255 with its return,
       then J = 0). ``res_ready`` is held low for 4,000 cycles from the
       first dV beat of key block 1, so that the last dQ block leaves first,
       and again for 3,000 cycles once 255 (then 254) of the 256 beats of
       the last dK block have been taken. STATUS is read every four
       ``hclk`` cycles and must read BUSY alone until the last beat has been
       taken, then DONE. A configuration write and START in each hold must
       get ERROR. The run fails itself unless that dK block is the pass's
       last block when result-out stops.
   * - ``+test=reset_compute``
     - DR-3, DR-4, DR-6, DR-13, review cases 1, 2 and 3
     - ``rst_n`` alone: at rest (COMPUTE_RESET, START and configuration
       refused); operands preloaded and START 500 cycles later, so that a
       pass started by the reset would show an early request; during a merge
       after about 200 return beats, with the return started before the
       grant, result-out held off and the next return beat waiting; a grant
       presented from edge 5 after ``rst_n`` falls; the held beat and grant
       must be taken at edge 9 or 10 after release and set RETURN_ERROR and
       GRANT_ERROR; the rest of the old block is dropped with ``dqr_ready``
       high. Then reset during an operand burst (beats taken at edges 1 to 4
       after the fall are lost, and the source presents beat 0 of the stream
       again through the reset), and with a request presented and not taken
       (it must not come back). No transfer at edge 5 after the fall to edge
       8 after the release. ABORTED is set and BUSY cleared each time, and
       START works again. Then two resets while the dQ stage fills (the
       shortest legal reset halfway through the dQ phase, and one 20 cycles
       before the step's request): STATUS reads ABORTED alone with ERROR and
       STEPS clear, a grant of the aborted step's number is dropped with
       GRANT_ERROR, no request or result appears for 1,500 cycles, and a
       fresh pass gives exact results; the run fails itself unless the
       first reset falls inside the fill. Then a reset in the middle of the
       dV phase, 2,560 cycles after START. STATUS reads ABORTED alone with
       ERROR and STEPS clear. The next pass's operands are loaded with no
       pass open, and in the 6,000 cycles that follow, longer than a step,
       no request or result may appear and STEPS stays 0. START then gives
       exact results, with the request no earlier than 5,120 cycles after
       START. The run fails itself unless the reset falls at least 256
       cycles inside the dV phase. A clean pass with the return starting in
       the cycle after the grant ends the run.
   * - ``+test=power_up_capture,reset_fabric``
     - DR-4, review cases 3 and 4
     - ``power_up_capture`` makes its own power-up with the engine as the
       only slave, so ``hready`` is ``hreadyout``. ``hsel`` is low and
       ``htrans`` IDLE, the resets are low for 10 to 17 ``clk`` cycles and
       ``hresetn`` rises 2 to 5 cycles after ``rst_n``. ``hreadyout`` must be
       high and ``hresp`` OKAY from edge 5 after power-up while no transfer
       is made, ``sem_req_valid`` must stay low, and ERROR, STATUS (ten
       reads over 2,000 cycles) and STEPS must read 0. Both resets are then
       applied twice with an address phase that completes while ``hresetn``
       is low (a write of size 7 to 0xFFF, then START). Each must end with
       OKAY and no wait state, and nothing of it may be served. A write in
       the first cycle after ``hresetn`` rises must still be held and take
       effect. An ERROR response whose first cycle ends at edge 1 after
       ``hresetn`` falls must end at edge 2 with OKAY. Then
       ``reset_fabric``, with ``hresetn`` alone at rest: every
       register returns to its reset value; the first write and the first
       read after release, with ``hready`` driven high by another slave, are
       held until the register block leaves reset (by edge 14), then take
       effect and return real data; operands preloaded and START 500
       cycles later. In mid-pass: START in the first cycle after release is
       held and then gets ERROR, BUSY is set, configuration writes get
       ERROR, the pass ends with exact results and without DONE, and a later
       START runs its own pass.
   * - ``+test=ahb``
     - DR-5
     - Reset values, field widths and reserved bits, writes to read-only
       registers, ERROR for byte, halfword and doubleword size, unaligned
       and unmapped addresses, RW1C, another slave's transfers with wait
       states (an engine address phase waiting for ``hready``), IDLE, CTRL
       write of 0 at rest, START, CTRL write of 0 and configuration refused
       in compute reset, a configuration write, a second START and a CTRL
       write of 0 pipelined right after START (ERROR, BUSY read in the next
       transfer, the pass runs with the configuration written before START),
       START clearing DONE and ABORTED.
   * - ``+test=special``
     - Arithmetic
     - Cases ``special`` (return before the grant) and ``nonfinite``.
   * - ``+test=keybase``
     - DR-2 bounds, sequence numbers
     - Case ``keybase`` (0x00FE, 0x00FF) with the grant 2,900 cycles and the
       first return beat 2,990 cycles after the request, then one beat every
       two cycles: the second step still takes exactly 5,120 cycles.
   * - ``+test=early_return``
     - DR-13, review case 1
     - Case ``keybase``: a return beat with no request pending, one of
       another number in the cycle after the request rises, the block from
       before the grant (beat 1 must wait for the grant) without ``dqr_last``
       on beat 511, the next block from the cycle after the grant with
       ``dqr_last`` also on beat 100 (RETURN_ERROR each time, merges exact),
       and a beat after the last block.

Results
-------

All twelve runs pass on the current RTL (Verilator 5.046, each run 1 to
13 s).

Not covered
-----------

* Scan: ``test_mode`` and ``scan_en`` are low in every run.
* LANES other than 16, the counters at 64 query blocks per pass, and passes
  longer than two key blocks or two query blocks.
* A grant of the pending number that arrives before ``sem_req_ready`` has
  taken the request.
* The admission's counter comparison, which no input can make wait while
  one dQ block is staged.
* Which block goes first at a block boundary, since readiness is not seen at
  the ports, and the half rate of the merge, of which only order and data
  are checked.
* The 2,500-cycle bound for dV and dK on result-out at its edge; result-out
  is always ready in the runs that check step length.
* The tile latency of 13 cycles inside the sign-off bench, which sees it
  only through exact results and 5,120-cycle steps; the own check under
  Tile latency measures it per tile and phase outside the bench.
* The time to set RETURN_ERROR for a missing or misplaced ``dqr_last``,
  which is read only after the merge.
* Resets of both domains together after power-up, and START racing the end
  of a compute reset.
* A reset change that the synchronizer takes one edge late. The bench moves
  ``rst_n`` and ``hresetn`` at least 10 ps from a clock edge, so the RTL
  always takes the change at edge 1; the checks allow the later edge but no
  run produces it.
* An access in flight when ``hresetn`` falls, other than an ERROR response.
* A power-up in which the address-phase capture of the register block
  starts at 1. The bench cannot set it, so ``power_up_capture`` loads the
  capture only through the bus. The four-state reset simulation starts it
  at 1.
* Transfers at edge 4 after ``rst_n`` falls and at edge 9 after it rises
  are allowed but not required, since the page lets either edge be one
  higher.
* Unknown values: Verilator is a two-state simulator, so the reset
  simulation in four states is a separate check.
* Read data of CTRL and of transfers that end in ERROR.

Tile latency
------------

The specification allows at most 13 cycles on the tile's dot path, from
input register to output register, the same in every tile. The Tile page
(Latency) makes it exactly 13 in every phase. The bench sees only the
engine's ports, so a check of its own measures this figure beside it. You
run it with::

    make tile-latency

``tests/tile_latency/run.sh`` compiles the memory models, the RTL of
``designs/engine.json``, the bench and a monitor with Verilator, and runs
``+test=workload`` alone. The monitor is bound into ``fab_engine`` and
watches the ports of the eight tiles. It pairs each issue that carries
``in_last`` with the tile's next result and counts the cycles between them.
The run fails when a latency exceeds 13, differs from
``fab_pkg::TILE_LATENCY``, varies between results, tiles or phases, when a
tile never shows a phase, a result's phase or accumulator does not match its
issue, the bench does not pass, or the simulation does not finish.
``tests/tile_latency/README.rst`` lists the conditions.

On the current RTL the workload run gave these figures, with ``BENCH PASS``:

.. list-table::
   :header-rows: 1

   * - Phase
     - Latency in each of tiles 0 to 7
     - Results per tile
   * - S, dP, dV, dK
     - 13 cycles
     - 1,024
   * - dQ
     - 13 cycles
     - 4,096

A run takes about 4 s, nearly all of it simulation, or 80 to 110 s when
the bench is rebuilt. The last line reads
``PASS tile latency: 13 cycles in every tile and phase``.

The check was seen to fail with its limit lowered to 12 cycles, a setting
meant only for this demonstration (values above 13 are refused)::

    $ TILE_LATENCY_LIMIT=12 make tile-latency
    tile-latency: tile 0 phase S: latency 13 cycles, 1024 results
    tile-latency FAIL 21187.427 ns: tile 0 phase S: latency 13 cycles exceeds 12
    ...
    tile-latency: summary: 40 pairs, 40 failures, latency 13 cycles, limit 12 cycles
    FAIL tile latency: 2 problems, see build/tile_latency/limit_12/workload.log (3 s)

In a copy of the RTL with one register added before the tile's
``out_valid``, the sequencer's assertion ``a_valid`` stopped the run. With
that assertion also removed, the bench passed and this check failed all 40
tile and phase pairs at 14 cycles. The monitor times ``out_valid``,
``out_phase`` and ``out_acc``, not ``out_data``. The data's timing rests on
the bench's exact results, because the top takes the tiles' data by its own
tags at ``fab_pkg::TILE_LATENCY``. Only the workload run is measured, on RTL.
