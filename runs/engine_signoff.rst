Engine sign-off (run engine-10)
===============================

The sign-off command judged run engine-10's finished engine (RTL 97e789c,
the freeze; routed with one bounded pass of detailed routing; tile of run
tile-6) in three runs, since no single run could end on this machine.

Finishing again with distinct names
-----------------------------------

The first full run, started in the previous working period at 00:19, had
passed lock, design, bench, coverage, placement, mutants and grid and left
size open (``runs/excerpts/engine_10_signoff.txt``). Its end was recorded
then as not reached when work stopped. The kernel's log shows a Python
process of 39.9 GB killed for memory at about 01:04, beside KLayout DRC
windows, which was most likely that run's main process (this machine has
47 GB).

Its netlist could not have passed the logic checks anyway: the clock stage
had named 2,632 nets after the buffers that drive them, and a Verilog
module cannot declare a wire and an instance of one name. The final stage
now renames them (``runs/engine_routing.rst``), and the engine was finished
again on the same routed database (commit 0d95da3).

Full run, killed at the DRC windows
-----------------------------------

``signoff run -j 10 signoff/engine.toml --record`` on that build (started
01:52, from a clean checkout of commit 0d95da3 so that the RTL read is the
frozen one) gave these verdicts before the kernel killed its main process
for memory at about 03:20 (42.7 GB resident), with 300 of 684 DRC windows
done and the routing check running (``runs/excerpts/engine_10_signoff_2.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - lock, design, bench (16 of 16), coverage, equiv (6 of 6), gatesim
       (24 of 24), rtl (6 of 6), mutants
     - pass
   * - size
     - open: 70,860 cells against 60,000 (listed)
   * - structure
     - fail: constant outputs ``sem_req_seq[14]`` and ``[15]`` and the unread
       input ``htrans[0]``, not yet listed
   * - crossings
     - fail: 98 crossings with no entry
   * - antenna, frozen, rebuilt
     - not applicable

The equivalence check covers the clock gates that the tree stage splits and
resizes. The structure and crossing items are facts of the design that the
configuration had not listed: the sequence number is the query block's
number above the key block's, 14 bits of the interface's 16; a transfer is
taken on NONSEQ or SEQ, which differ from IDLE and BUSY in ``htrans[1]``
alone; and the crossings are the hclk/clk synchronizers, the two reset
synchronizers, the configuration captured behind the clock gate of the
synchronized start request, and scan data into the tiles in functional
mode. With those entries (commits fde0dce and 989b5c3), ``--only
crossings,structure`` on the same build passes both (7 of 7 items each);
the scan-data entry is taken on its reason and is not verified by the
check.

The remaining checks
--------------------

The other checks ran as ``signoff run -j 4 signoff/engine.toml --only
placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
on the same build (started 03:27 from the same clean checkout), with no DRC
beside it. Verdicts, with the run's seconds:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - placement (548 s), power (3,944 s), grid (5,700 s), parasitics,
       corners (7,962 s)
     - pass
   * - electrical (7,950 s)
     - fail: slew over 320 ps at 2,081 pins at SS (worst 919.5 ps at a feeder
       scan input; merge-tree clock pins at 667 ps at TT and FF),
       capacitance over 46.08 fF at 3 pins (``write_kv_we[3]``, 67.4 fF)
   * - slack (7,962 s)
     - open (listed): setup -396.1 ps at SS (``u_tile0/out_valid`` into the
       merge-tree gate copies; 823 endpoints, 60.4 ns), -142.6 ps at TT,
       -1.9 ps at FF; hold -147.4 ps at SS and -187.8 ps at FF (merge-tree
       sums into feeder scan inputs; 1,604 endpoints at FF); pulse width
       -265.4 ps at SS on 137 merge-tree flops whose clock slews 0.67 ns
   * - ir (8,889 s)
     - fail: VSS 2.16% against 2% (15.1 mV at a clock leaf buffer of the west
       strip); VDD 1.69%
   * - clocks (11,638 s)
     - fail: clock slew up to 667.3 ps against 60 ps at TT (1,264 of 15,164
       clock pins, the merge tree's lane 0 flops the worst) and port-register
       skew up to 87.8 ps against 45.5 ps at SS (36 of 1,358 port registers,
       ``u_loader/u_port/head_last`` the worst)
   * - constrained (19 of 19), exceptions (3 of 3), sdc (21 of 21), all at
       11,639 s
     - pass
   * - macros (12,320 s)
     - fail: the tile's LEF given to sign-off (the routed tile's) differs in
       12 items from the one in the engine's layout, obstructions on the
       implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and more); the engine's
       floorplan read the placed tile's early abstract, most likely the
       source
   * - routing, levels, goals
     - no verdict: the routing check was still in its strips of the die
       (the tenth, ``tile17-9``, at 06:56) when work stopped, and the other
       two had not reported either

The power check's note: activity comes from a run without cell delays, so
glitch power is left out, and each tile counts with the 19.58 mW of its own
run; the memories' power is what their Liberty states.

LVS was started in a run of its own (``--only lvs``) beside this one at
05:50; it read the layout into a process of 12 GB, and the guard that kept
the machine's memory for the main run stopped it at 06:13, before any
verdict.

Levels and goals
----------------

Both ran again on the same build from the clean checkout of the frozen RTL,
each in a run of its own folder, with nothing else of sign-off beside them:

- ``--only levels`` (143 s): fail. The check reads the tile's last whole
  run (``build/signoff``'s ``tile_record2``, run tile-6), which says OPEN,
  and finds the design's sources changed since that run (the top's units
  changed after it, at the freeze). The engine's levels item passes only
  once a tile run at the same RTL and GDS says PASS.
- ``--only bench,goals`` (the goal needs the bench's figures in the same
  run): pass, ``lane_throughput`` 1, from 128 products per cycle over steps
  of 5,120 cycles.

LVS ran again alone on the same build (``--only lvs``, started 08:26)
beside the tile's ECO round and run engine-12's placement. Its process
reached 13.2 GB while it read the layout's shapes, and a guard that keeps
4 GB of the machine free stopped it at 08:55, with no verdict.

Still without a verdict on run engine-10: routing (its strips of the die
had not ended after 3.5 hours), lvs (stopped for memory twice) and drc
(could not run for memory).
