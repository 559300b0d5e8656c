Four-state reset simulation
===========================

This simulation shows that no control output of ``fab_engine`` is unknown
once the resets have been taken, starting from a state in which every flop
and memory word is unknown and every clock gate is closed. It covers the
design review's finding DR-6: a synchronous reset reaches the flops behind
a clock gate only because the synchronized reset is ORed into every gate
enable. It also starts the AHB-Lite address-phase capture of the register
block at 1, with ``hready`` taken from ``hreadyout``, and shows that the
engine neither holds the bus through the reset nor serves an access that no
master made. It runs the RTL in Icarus Verilog, which keeps X and Z, and
checks the engine at its ports and at its clock-gate latches.

You run it from the top of the repository::

    tests/four_state/run.sh

The script prints its progress and the judged outputs, and writes its
files to ``build/four_state/``. It first lists every ``fab_clock_gate``
instance of the elaborated engine (1,488 today: 1,484 on ``clk`` and the
four configuration gates of the register block on ``hclk``). It then
builds the bench with that list, and checks that the gates of the built
bench match the list. A list from an earlier run is rebuilt when the RTL
has changed. The bench then runs three times, because phases 4 and 5 each
need a power-up of their own: once for phases 1 to 3 (``run.log``), once
with ``+capture=valid`` for phase 4 (``capture_valid.log``) and once with
``+capture=ctrl_write`` for phase 5 (``capture_write.log``). The script
exits 0 and prints ``PASS four-state: phases 1 to 3, 4 and 5`` only when
every run prints its PASS line and no FAIL line. With a load average of
about 14 on a 15-core machine, the script took 43 to 47 s with the gate
list kept and 56 s from an empty build folder.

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
valid and ready low, ``hsel`` low, ``htrans`` IDLE, ``test_mode`` and
``scan_en`` low, and data inputs 0. In phases 1 to 3 ``hready`` is high.
In phases 4 and 5 the engine is the only slave on the bus, so ``hready``
is its own ``hreadyout``. Every clock-gate latch is forced closed at time
0 and released at the fourth edge of its clock, when the synchronized
reset has asserted. From then on only a gate's own enable can open it.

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
   * - 4, power-up with a captured address phase
     - ``phase_valid`` of ``u_ahb_regs`` is deposited at 1 at time 0,
       while the rest of the capture stays unknown. ``rst_n`` is low for 12
       ``clk`` cycles and ``hresetn`` rises three cycles after it. Four
       edges after the register block leaves reset, ERROR and STATUS are
       read, and read again 2,000 ``clk`` cycles later.
   * - 5, power-up with a captured START
     - As phase 4, but the capture holds a word write to CTRL
       (``phase_write`` 1, ``phase_address`` 0x004, ``phase_size`` 2) and
       ``hwdata`` is 1 throughout, so the access would start a pass if it
       were served. ``rst_n`` is low for 16 cycles and ``hresetn`` rises
       four cycles after it.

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
     - from edge 6, the reads included
   * - Every gate latch of the domain is open
     - rising edge of its clock
     - edge 8 after the domain's reset falls to edge 8 after it rises
   * - Every gate latch is 0 or 1
     - rising edge of its clock
     - from edge 8 after power-up to the end
   * - ``hreadyout`` is 1 and ``hresp`` is 0 (phases 4 and 5)
     - rising ``hclk``
     - from edge 2 after power-up to the end
   * - ``sem_req_valid`` is 0 (phases 4 and 5)
     - rising ``clk``
     - from edge 6 after power-up to the end
   * - ERROR and STATUS read 0, with no wait state and OKAY (phases 4
       and 5)
     - data phase of each read
     - the four reads

Data outputs (``res_data``, ``sem_req_seq``, ``hrdata``) are not judged,
except ``hrdata`` in the reads of phases 4 and 5. The bench prints their
unknown bits at the end of phase 3 (today 128, 0 and 0). It also requires
each window of each phase to have been sampled at least once, and prints
the sample and failure counts per phase.

A failure of the ``hreadyout`` and ``hresp`` check in phases 4 and 5
names the rule that the edge breaks: with ``hresetn`` low, a slave in reset
keeps ``hreadyout`` high and ``hresp`` OKAY (AMBA 3 AHB-Lite Protocol
Specification, Reset). After ``hresetn`` rises and before the block leaves
reset, no access is held, so the same holds (Engine interface, Resets).
After that, a wait state or ERROR response would serve a transfer that no
master made. The first edge that breaks each rule is printed, and the
number of such edges is given at the end. The edge at which the block
leaves reset is taken from ``block_active`` inside ``u_ahb_regs``.

The gate latches are checked directly because a transition from 0 to X is
a rising edge in Verilog. A gate whose enable is unknown would still clock
the flops behind it in simulation, and they would take the reset, so the
outputs alone can hide a gate that lacks the reset.

Result
------

The three runs on the current RTL pass with no failures. Phase 1 took 887
known-output samples on ``clk``, 44 closed-port samples, 41 samples with
every ``clk`` gate open and 21 with every ``hclk`` gate open. Phase 2 took
7 closed-port samples and 4 with every gate open, after all 1,484 ``clk``
gates had been closed. Phase 3 took 9 samples with the four ``hclk`` gates
open. In phases 4 and 5 the register block left reset at edge 13 after
``hresetn`` rose. The bus was judged at 18 and 20 edges before that and at
935 edges after it, ``sem_req_valid`` at 2,095 and 2,099 ``clk`` edges,
and every read returned 0.

Runs that must fail
-------------------

You can give the script a broken copy of one RTL file, which replaces the
file of the same name, and the script builds in a folder of its own::

    mkdir -p build/four_state/broken
    sed 's/(head_load | ~rst_n)/(head_load)/' rtl/top/fab_loader_port.sv \
      > build/four_state/broken/fab_loader_port.sv
    FOUR_STATE_OVERRIDE=build/four_state/broken/fab_loader_port.sv \
      tests/four_state/run.sh

Three such copies were run, and each failed with exit status 1:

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
   * - ``hresetn`` removed from the clear of ``phase_valid`` in
       ``fab_ahb_regs``
     - Phases 1 to 3 pass. Phases 4 and 5 fail with 21 failures each.
       ``hreadyout`` is unknown at edges 2 and 3 "with hresetn low" and 0
       at every later edge until the block leaves reset (18 and 20 edges
       in all). In phase 4 the four ``hclk`` gates are unknown at the edge
       at which the block leaves reset. In phase 5 the captured START is
       served, so both STATUS reads give 0x1 (BUSY).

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
* The capture of phases 4 and 5 is deposited, and only these two start
  values are run. With the address unknown, the access of phase 4 gets no
  ERROR response in this simulation (see the first item), so a capture
  left standing fails here on the wait states, not on an ERROR response.
* In the copy above, the pass that the captured START began waited for
  operands and raised no request in the 2,000 cycles, so phase 5 shows
  such a pass in STATUS, not on ``sem_req_valid``.
* A copy in which ``error_second`` clears on the synchronized reset alone
  passes every phase, so the raw ``hresetn`` in that clear is not
  covered here. The test ``power_up_capture`` of the engine testbench
  covers it.
