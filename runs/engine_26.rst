Runs engine-26 to engine-28: cross-die control paths
====================================================

Run engine-25's global route (``runs/engine_20.rst``) had two cross-die
control paths at its head, and each got an RTL change with that report as
its reason (the RTL freeze's rule):

- The result arbiter's registered ``acc_out_ready`` (x 318 um) crossed the
  die into the accumulator's read logic (x 537 to 592 um) and came back to
  the head register's clock gate (-160.6 ps) and to 193 of the 256
  ``acc_out_data`` registers (-141.3 ps, TNS -8.94 ns): the head register
  chose between the memory's beat and the tail's with ``head_take``, which
  holds the ready. The tail holds a beat only behind a valid head, so the
  head loads from the tail exactly when the tail is valid; the select is
  now the local ``tail_valid`` (commit ac70661, assertions
  ``a_tail_behind_head`` and ``a_head_source``). Only the gate's enable
  still takes the ready.
- The merge tree's one clock gate, which the clock stage splits along the
  spine, took its enable from ``tree_enable_q`` and the reset copy at the
  west end; the copy 600 um east missed by 153.3 ps, 131 ps of it the
  gate's early clock and 65 ps its setup. Each pair-adder column, each quad
  adder with its carry register, and the final adders now have a gate of
  their own, each enabled by a register copy that equals the old enable in
  every cycle (the reset term comes from the reset copy's stage ahead of
  it, a new output of ``fab_reset_sync``; assertion ``a_gate_enable``).

The same commit series moved tiles 0 and 1's scalar registers to 0.4 of the
way toward the P and dS memories (x 350 um), off tiles 4 and 5's registers
at their pins (x 408 um), where engine-25 had stacked them.

Each RTL step passed ``signoff run signoff/engine.toml --only
design,bench,coverage,mutants`` (14/14, 16/16, 3/3, 2/2; the survivors are
the two listed in the README) and the four-state simulation. All runs: 3
threads from synthesis, the tile's early abstract and tile-16's
clock-stage views, as engines 23 to 25.

Engine-26: one shared cone for the seven enable copies
------------------------------------------------------

Synthesis gave the seven enable registers one cone, and the placer put it
at the tree's control at the west end (x 67 um). The sequencer's
announcement ``dq_result_next`` is formed at the east end (x 684 um), so it
ran west to that cone and back east to the copies there: the place stage's
first setup repair started at -292.9 ps at the pair-3 copy
(``gate_enable[3]``) and ended at -184.9 ps. The run was stopped in that
stage. Commit 245556d makes each copy a module of its own
(``fab_merge_enable``); the engine's synthesis keeps every module, so each
copy has gates of its own beside its register.

Engine-27
---------

======================  =====================  ======================
Figure                  engine-25              engine-27
======================  =====================  ======================
place (ideal clock)     +6.2 ps                +5.5 ps
place: first repair     -206.8 ps              -156.5 ps
clock tree: setup       -54.8 ps (-1.26 ns)    -19.6 ps (-0.22 ns)
clock tree: hold FF     +2.5 ps                -17.4 ps (-0.13 ns)
global route: overflow  1,068                  1,269 (M5 647, M3 331)
global route: setup     -160.6 ps (-14.43 ns)  -126.2 ps (-5.52 ns)
global route: setup FF  +57.2 ps               -58.4 ps
global route: hold FF   -38.9 ps (-3.31 ns)    -45.2 ps (-1.06 ns)
======================  =====================  ======================

No merge-tree gate and no ``acc_out_ready`` path is among the global-route
report's 20 worst. Those 20 (slow corner, grouped by source and
destination) are:

- the P and dS memories into tile 0's scalar register, 0.4 of the way
  (11 of them, worst -126.2 ps; -58.4 ps at FF too). The path: the P
  memory's clock at 722.5 ps against the register's 523.0 ps, 239.8 ps of
  memory read, then about 430 ps of wire over 358 um (one stage of
  211.2 ps) and two gates;
- ``return_dk`` into ``acc_out_data`` (4, worst -95.5 ps): about 400 ps of
  buffers in the select's tree over the 256 bits, and the head register's
  gated clock 102 ps earlier than the launch;
- tile 1's preload register, beside its pins, from the dV memory
  (-93.5 ps);
- tile 5's scalar register at its pins, 300 um from the P memory
  (-81.9 ps), so not the stacking alone;
- ``res_ready`` into ``dq_sent`` (-74.2 ps) and the loader's head kind into
  ``write_qd_we`` (-62.1 ps).

Tiles 2 and 3's registers, 224 um from the memories, are not among them.
The memories' clock is the larger part of the feed misses: after the tree,
on placement parasitics, the memory clock pins sat at 517.7 to 630.5 ps
and the registers at a mean of 559.0 ps; on global-route parasitics the P
memory's pin reads 722.5 ps, about 200 ps after the capturing register.
Hold at FF is led by tile 7 and the P and dS memories' address registers
into those memories (-45.2 ps), which a late memory clock also explains;
the flow repairs hold at global route only in the routing stage.

Engine-28
---------

Changes for the misses above: eight kept copies of ``return_dk``, one per
32 bits of the returned beat (an RTL change with engine-27's report as its
reason, assertion ``a_return_copy``); the scalar registers within about
225 um of the memories and at least 30 um apart (tiles 2 and 3 at 0.5 of
the way, 0 and 1 at 0.68, 6 and 7 at their pins, 4 and 5 at 0.6); tile 1's
preload registers half way like tile 0's. 6 threads, from synthesis.

Results: place +0.8 ps (the stage's first repair started at -231.6 ps at
``acc_out_data[192]``); after the tree -45.4 ps (TNS -1.48 ns), hold
-2.5 ps at FF; global route -245.0 ps (TNS -38.1 ns), -44.3 ps at FF, hold
-14.8 ps at FF, overflow 1,640. The worst paths all start at
``return_dk_copy[0]``: the eight copies came out of synthesis as that one
flop (the netlist has no other), so the select's tree over the 256 bits is
whole again and placed worse. Written as one vector register under a keep
attribute, equal flops are merged; the reset copies, each in a generate
block of its own, are not. The preload select copies ``zero_copy`` and
``dk_copy`` of the same form are one flop each in the netlist as well. A
rewrite with one register block per copy was begun and not verified, so it
is not kept. Engine-28 is not the flow's reference; engine-27 is.
