Four-state reset simulation
===========================

This simulation shows that no control output of ``fab_engine`` is unknown
once the resets have been taken, starting from a state in which every flop
and memory word is unknown and every clock gate is closed. It covers the
design review's finding DR-6: a synchronous reset reaches the flops behind
a clock gate only because the synchronized reset is ORed into every gate
enable. It runs the RTL in Icarus Verilog, which keeps X and Z, and
checks the engine only at its ports and at its clock-gate latches.

You run it from the top of the repository::

    tests/four_state/run.sh

The script prints its progress and the judged outputs, writes its files to
``build/four_state/`` and exits 0 only when the bench prints PASS. It
first lists every ``fab_clock_gate`` instance of the elaborated engine
(1,473 today: 1,469 on ``clk`` and the four configuration gates of the
register block on ``hclk``). It then builds the bench with that list, and
checks that the gates of the built bench match the list. A list from an
earlier run is rebuilt when the RTL has changed. With a load average of 5
to 9 on a 15-core machine, a run took 44 s with the list kept and 75 to
82 s from an empty build folder. One compile took 8 s in an earlier, less
loaded run and 26 to 30 s under that load, and the simulation takes about
18 s.

Icarus 13 stops with an error at each of the RTL's concurrent assertions
(``assert property``, on 31 lines of the RTL). The script compiles with ``-g2012
-gsupported-assertions``, which skips them and keeps immediate assertions. ``-gno-assertions`` also compiles,
but it would drop immediate assertions too. A probe showed that neither
option evaluates a concurrent assertion, so those assertions are not
checked in this run.

Sequence
--------

Both clocks run from time 0 (``clk`` 909 ps, ``hclk`` 2 ns, with the first
``hclk`` edge 731 ps after time 0). Every input is at its idle value: every
valid and ready low, ``hsel`` low, ``htrans`` IDLE, ``hready`` high,
``test_mode`` and ``scan_en`` low, and data inputs 0. Every clock-gate
latch is forced closed at time 0 and released at the fourth edge of its
clock, when the synchronized reset has asserted. From then on only a
gate's own enable can open it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
   * - 1, power-up
     - ``rst_n`` low for 40 ``clk`` cycles and ``hresetn`` for 20 ``hclk``
       cycles, both released between edges. 200 cycles after the release,
       ``res_ready`` and ``sem_req_ready`` rise and one STATUS read is
       made. The phase ends 400 cycles after the release.
   * - 2, compute reset alone
     - ``res_ready`` low and no traffic, so every ``clk`` gate is closed
       (the bench requires this). A result beat is deposited in the
       result register of ``fab_result_arbiter``, because a real one needs
       a whole step, and the bench checks that ``res_valid`` shows it.
       ``rst_n`` is then low for three cycles. 150 cycles later
       ``res_ready`` rises.
   * - 3, fabric reset alone
     - ``hresetn`` low for eight ``hclk`` cycles, then one STATUS read.

Checks
------

Edges are counted as in the Engine interface page, section "Resets": edge
1 is the first rising edge after the reset input changes. A value checked
at a rising edge is the value that a receiver takes at that edge. The
synchronized reset asserts at edge 4 and the logic takes it at edge 5, so
outputs that are not gated by the port enable (``res_kind``,
``res_last``) are known from edge 6. Each tile registers its reset twice,
so the tile gates open at edge 7. In a fabric reset alone the
configuration gates open at edge 7 too, because the register block clears
its configuration only once the compute side has seen the reset. The
windows below add one edge to the interface page's figures and to these
for the synchronizer, as that page allows: ports closed from edge 5,
readies high from edge 10 and gates open from edge 8.

.. list-table::
   :header-rows: 1

   * - Check
     - Sampled at
     - Window
   * - ``opin_ready``, ``res_valid``, ``res_kind``, ``res_last``,
       ``dqr_ready``, ``sem_req_valid``, ``sem_gnt_ready`` and
       ``scan_out[39:0]`` are 0 or 1
     - both edges of ``clk``
     - from edge 6 after power-up to the end
   * - ``hreadyout``, ``hresp`` and ``scan_out[40]`` are 0 or 1
     - both edges of ``hclk``
     - from edge 6 after power-up to the end
   * - Every valid and ready that the engine drives is low
     - rising ``clk``
     - edge 5 after ``rst_n`` falls to edge 8 after it rises
   * - ``sem_gnt_ready`` and ``dqr_ready`` are high
     - rising ``clk``
     - from edge 10 after ``rst_n`` rises
   * - ``res_valid`` is low (no result is ever sent)
     - rising ``clk``
     - from edge 6, except the deposited beat until its reset
   * - ``hreadyout`` is high and ``hresp`` OKAY
     - rising ``hclk``
     - from edge 6, the two reads included
   * - Every gate latch of the domain is open
     - rising edge of its clock
     - edge 8 after the domain's reset falls to edge 8 after it rises
   * - Every gate latch is 0 or 1
     - rising edge of its clock
     - from edge 8 after power-up to the end

Data outputs (``res_data``, ``sem_req_seq``, ``hrdata``) are not judged.
The bench prints their unknown bits at the end (today 256, 0 and 0, since
no result has been sent). It also requires each window of each phase to
have been sampled at least once, and prints the sample and failure counts
per phase.

The gate latches are checked directly because a transition from 0 to X is
a rising edge in Verilog. A gate whose enable is unknown would still clock
the flops behind it in simulation, and they would take the reset, so the
outputs alone can hide a gate that lacks the reset.

Result
------

The run on the current RTL passes with no failures. Phase 1 took 887
known-output samples on ``clk``, 44 closed-port samples, 41 samples with
every ``clk`` gate open and 21 with every ``hclk`` gate open. Phase 2 took
7 closed-port samples and 4 with every gate open, after all 1,469 ``clk``
gates had been closed. Phase 3 took 9 samples with the four ``hclk`` gates
open.

Runs that must fail
-------------------

You can give the script a broken copy of one RTL file, which replaces the
file of the same name, and the script builds in a folder of its own::

    mkdir -p build/four_state/broken
    sed 's/(head_load | ~rst_n)/(head_load)/' rtl/top/fab_loader_port.sv \
      > build/four_state/broken/fab_loader_port.sv
    FOUR_STATE_OVERRIDE=build/four_state/broken/fab_loader_port.sv \
      tests/four_state/run.sh

Two such copies were run, and both failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - Reset removed from the enable of ``u_head_gate`` in
       ``fab_loader_port``
     - 45 failures, all "gate u_loader.u_port.u_head_gate closed in
       reset": 41 in phase 1 from ``clk`` edge 8 and 4 in phase 2. The
       outputs stayed known, because the flops behind that gate hold only
       beat data.
   * - ``res_valid`` removed from the reset of ``fab_result_arbiter``
     - 739 failures. ``res_valid`` is unknown from edge 9 after the
       release in phase 1 (594 failures), and the deposited beat survives
       the compute reset of phase 2 (145 failures).

Limits
------

* Icarus takes the false branch of an ``if`` whose condition is unknown,
  and a ``case`` with an unknown selector takes its default item. An
  unknown inside the RTL can therefore turn into a known value in this
  simulation. No gate-level four-state simulation is run.
* ``scan_out`` is tied to 0 in the RTL until scan insertion, so its
  check is trivial on the RTL.
* The held-off beat of phase 2 is deposited, not produced by a pass.
* The gates are released at the fourth edge of their clock, as the edge
  table gives for the synchronized reset. The simulation has no
  metastability, so the one-edge uncertainty of the synchronizer is not
  exercised.
* The gates are assigned to a clock by unit: those of ``u_ahb_regs`` are
  on ``hclk`` and all others on ``clk``.
