Run engine-31: select copies and the memory clock pins
======================================================

Run engine-30's global-route parasitics (RTL 049585b) gave three causes to
mend before the engine is routed again.

- Synthesis had merged the eight ``return_dk`` copies of commit 755595f
  into one flop, and with it the L/D, P/dS and preload select copies: the
  ``keep`` attribute on a process of several copies does not stop the
  merge. The one copy's select tree over 256 bits led 17 of the stage's 20
  worst paths into ``acc_out_data`` (-157.9 ps).
- The accumulator's tail gate took ``acc_out_ready`` from the result
  arbiter (-155.0 ps).
- The P and dS memories hung straight on a clock node 108 and 123 um away.
  Their pins slewed 551 and 565 ps and came 243 ps after the node at FF,
  where the register tree shrinks with the corner, so their address
  registers missed hold by 83.8 ps at FF. The late pins also set the
  balancing target, which put every register about 90 ps later than in
  engine-27.

Commit 38ddb83 makes each copy an instance of the one-bit register
``fab_copy_reg``, which the hierarchical synthesis keeps (34 copies, each
a flop in engine-31's netlist), and loads the tail's data register on
every returned beat behind a valid head, which the new assertion
``a_tail_load`` shows to overwrite nothing. Function checks on 38ddb83:
design 14 of 14, bench 16 of 16, coverage 99.1% and 98.5%, mutants 29 of
30 and 19 of 20 (the two known survivors), four-state phases 1 to 5 pass.
Commit 02bdfce drives each memory's clock pin from a buffer beside it.

Engine-31 runs both from synthesis, 3 threads, on run tile-20's LEF and
final views, beside engine-30's detailed routing.

=============================  =========================  =========================
Figure                         engine-30                  engine-31
=============================  =========================  =========================
place (ideal clock)            +1.9 ps                    +4.9 ps
clock tree: setup SS           -40.1 ps (-0.28 ns)        -50.7 ps (-0.45 ns)
clock tree: hold FF            -0.2 ps                    -1.9 ps
registers after the tree       444.2-662.5 ps (647.2)     354.4-573.7 ps (555.6)
memories after the tree        607.2-641.1 ps             514.3-537.0 ps
global route: setup SS         -157.9 ps (-13.05 ns)      -189.6 ps (-7.62 ns)
global route: hold FF          -83.8 ps (-3.79 ns)        -22.6 ps (-0.89 ns)
global route: overflow         1,732                      1,921
=============================  =========================  =========================

Neither the ``return_dk`` select nor the tail gate is among the 20 worst
paths any more, and the memory hold misses are gone. Setup is now led by
the dV and dK memories' read data into ``acc_out_data`` and ``tail_data``
(18 of the 20 worst). The head and tail registers stand beside the
result-out pins (x 301 to 358 um), about 400 um west of the memories:

::

  u_sram_dv1/u_macro/rd_out[30]      239.8   824.1
  u_sequencer/u_acc/wire11350/Y       93.7   917.8
  u_sequencer/u_acc/_3976_/Y         286.8  1204.6   (return select)
  wire1412/Y, wire1411/Y, wire1410/Y 340.2  1544.8
  u_sequencer/u_acc/_3978_/Y          62.5  1607.3
  acc_out_data[158] setup, required          1419.4  slack -189.6

The next worst is the loader's ``head_kind[0]`` into ``write_qd_we[0]``
(-118.9 ps). Engine-31 was not routed in detail.

Engine-32: the result head moved toward the memories
----------------------------------------------------

Run engine-32 kept engine-31's RTL and moved the accumulator's head and
tail data registers, their gates and the gates in front of them (1,026
cells) after global placement from x 336.5 to x 530.2 um, half way toward
the dV and dK memories. Its place stage's first setup repair started at
-129.9 ps at 287 endpoints (engine-31: -112.1 ps at 73), led by
``acc_out_data[30]``; the queue's valid flags, which select the head's
source, had stayed by the result arbiter, the likely cause (no path report
was read). It was stopped there, and the move is not in the flow.

Engine-33: the output queue without a gate on the ready
-------------------------------------------------------

Engine-30's routed reports (``runs/engine_29.rst``) still had the result
arbiter's ``acc_out_ready`` into the head gate copies (-149.0 ps): the head
register held the beat on offer, so its gate needed the ready. Commit
b454740 makes the queue two entries with write and read pointers. Each
entry loads on its turn of the returned beats, the output is the entry
that the read pointer names through eight copies of the pointer, and
``acc_out_ready`` reaches only registers. Function checks on b454740 pass
as on 38ddb83 (14 of 14, 16 of 16, 99.1% and 98.5%, 29 of 30 and 19 of 20,
four-state phases 1 to 5).

==========================  =========================  =========================
Figure                      engine-31                  engine-33
==========================  =========================  =========================
place (ideal clock)         +4.9 ps                    -0.3 ps
clock tree: setup SS        -50.7 ps (-0.45 ns)        -44.5 ps (-2.17 ns)
clock tree: hold FF         -1.9 ps                    -4.3 ps
global route: setup SS      -189.6 ps (-7.62 ns)       -119.1 ps (-20.22 ns)
global route: hold FF       -22.6 ps (-0.89 ns)        -37.7 ps (-1.45 ns)
global route: overflow      1,921                      2,248
==========================  =========================  =========================

No accumulator or memory read path is among the 20 worst. They are now
the result-out ready into the result arbiter's ``dq_sent`` (-119.1 ps: the
register stands three wire buffers from its port, and its clock comes
125 ps before the port budget's), the loader's ``head_kind[1]`` and
``head_key`` into the write groups and write enables (-101.5 ps), the
reset copy ``g_logic[8]`` into the preload and entry gates (-90.4 ps) and
``dqr_valid`` into the dQ stage (-75.6 ps). TNS grew from -7.6 to
-20.2 ns and the overflow from 1,921 to 2,248 (M3 1,454); where the
endpoints of that TNS lie was not read. Engine-33 was not routed in
detail.
