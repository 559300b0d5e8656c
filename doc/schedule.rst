Memory schedule
===============

Every one of the 25 memories is a single-port macro, so in any cycle it takes
either one read or one write. The step scheduler fixes the cycle of every
access that it makes, relative to the issues of the phase, and the loader
fits its writes around it. The staged dQ and the dK/dV result stream follow
rules of their own. This page shows, memory by memory and phase by phase,
that no macro is ever asked for two accesses in one cycle.

Timing reference
----------------

An issue is the cycle in which the scheduler presents one group to the
tiles. A phase is 1,024 issues in 64 bursts of 16 (bursts 0 to 63), and
position p of burst b is the cycle of issue 16b + p. A cycle before a
phase's first issue is counted in the last burst of the phase before.

Each access is at a fixed distance from the issue it serves. The distance
is counted at the macro pins. The engine's port multiplexers between the
sequencer and the macros are combinational, so a read or result write of
the sequencer is at the macro in the cycle in which it leaves its unit's
register. A write of the loader passes one more register, the write
register of its macro pair in the engine, and is at the macro one cycle
after the loader's request.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycle at the macro
     - Path
   * - Q/dO read
     - 3 cycles before the issue
     - read register, broadcast source, column copy
   * - K/V, L/D, P, dS, dK and dV read
     - 2 cycles before the issue
     - read register, feeder register
   * - P, dS, dK and dV write
     - 14 cycles after the issue
     - tile input register, 13 cycles of tile, tile output register

A result is written from the tile output registers in the cycle in which
they hold it. S, dP, dV and dK outputs end with the group at positions 12 to
15, so their results are written at positions 10 to 13 of the next burst.

Users of each memory
--------------------

.. list-table::
   :header-rows: 1

   * - Instances
     - Read by
     - Written by
   * - ``u_sram_qrow0``, ``u_sram_qrow1``
     - broadcast source in S, buffer in use
     - loader, the other buffer
   * - ``u_sram_dorow0``, ``u_sram_dorow1``
     - broadcast source in dP
     - loader
   * - ``u_sram_docol0``, ``u_sram_docol1``
     - broadcast source in dV
     - loader
   * - ``u_sram_qcol0``, ``u_sram_qcol1``
     - broadcast source in dK
     - loader
   * - ``u_sram_kv0`` to ``u_sram_kv7``
     - K/V feeders: K in S, V in dP, K sub-blocks in dK and dQ
     - loader, in cycles without a K/V read
   * - ``u_sram_ld``
     - L/D feeder: L2 in S, D in dP
     - loader, in cycles without an L/D read
   * - ``u_sram_p``
     - P/dS feeder: P scalars in dP, P columns 1 to 3 in dV
     - S results
   * - ``u_sram_ds``
     - P/dS feeder: row 0 in dP, column 0 in dV, columns 1 to 3 and row 0
       in dK, rows in dQ
     - S results of row 0, dP results
   * - ``u_sram_dv0``, ``u_sram_dv1``
     - dK/dV access: preload in dV, result stream
     - dV results
   * - ``u_sram_dk0``, ``u_sram_dk1``
     - dK/dV access: preload in dK, result stream
     - dK results
   * - ``u_sram_dq0``, ``u_sram_dq1``
     - dQ stage, merge
     - dQ stage, fill from the merge tree

The sequencer reads one Q/dO macro per cycle at most, since all eight share
one read register. The eight K/V macros are read together at one address.
The two macros of the dK pair, and those of the dV pair, share one control.

Slots of a burst
----------------

The table gives the positions of each access in every burst of a phase,
unless bursts are named. R is a read and W a write. A read at position 13,
14 or 15 serves the first issues of the next burst, so a read serving burst 0
falls in the last burst of the phase before.

.. list-table::
   :header-rows: 1
   :widths: 10 15 18 19 19 19

   * - Memory
     - S
     - dP
     - dV
     - dK
     - dQ
   * - Q/dO
     - R 1, 5, 9, 13 (Q row)
     - R 1, 5, 9, 13 (dO row)
     - R every cycle (dO column)
     - R every cycle (Q column)
     - idle
   * - K/V
     - R every cycle (K)
     - R every cycle (V)
     - idle
     - R 14, 15, 0, 1 serving burst 48 (K sub-block 0)
     - R 14, 15, 0, 1 serving bursts 0, 16 and 32 (K sub-blocks 1 to 3)
   * - L/D
     - R 14 (L2)
     - R 14 (D)
     - idle
     - idle
     - idle
   * - P
     - W 10 to 13 in bursts 1 to 63
     - W 10 to 13 in burst 0, and R 10 to 13 in bursts 1 to 63
     - R 2, 6, 10, 14 serving bursts 0 to 47
     - idle
     - idle
   * - dS
     - W 10 to 13 in burst 1 (P row 0)
     - R 10 to 13 in burst 0, and W 10 to 13 in bursts 1 to 63
     - W 10 to 13 in burst 0, and R 2, 6, 10, 14 serving bursts 48 to 63
     - R 2, 6, 10, 14 serving bursts 0 to 47, and R 2 to 5 in burst 48
       (row 0)
     - R every cycle serving issues 0 to 1019
   * - dV pair
     - idle
     - idle
     - R 14, 15, 0, 1, and W 10 to 13 in bursts 1 to 63
     - W 10 to 13 in burst 0
     - idle
   * - dK pair
     - idle
     - idle
     - idle
     - R 14, 15, 0, 1, and W 10 to 13 in bursts 1 to 63
     - W 10 to 13 in burst 0

The reads and writes of one memory share positions only in dP, where P and
dS are both read and written at 10 to 13. They never meet in one burst,
since P is written in burst 0 and read in bursts 1 to 63, and dS is read in
burst 0 and written in bursts 1 to 63. In the dK and dV pairs the preload
reads (14, 15, 0, 1) and the writes (10 to 13) are apart. The first query block of a key block makes no preload reads,
since its accumulators start from +0.

P row 0 in dS
~~~~~~~~~~~~~

The last S results reach P at positions 10 to 13 of dP burst 0, which are
exactly the cycles in which dP needs P row 0. The S results of row 0 are
therefore also written to dS addresses 0 to 3 (S burst 1, positions 10 to
13), and dP reads row 0 from there. dS is otherwise idle in S. dP's own
results of row 0 overwrite the copy at positions 10 to 13 of dP burst 1.

Column and row buffers
~~~~~~~~~~~~~~~~~~~~~~

The scalar reads of P and dS in dP, dV, dK and dQ fill one half of the
tile's column buffer or dS row buffer while the issues use the other. A tile reads a buffer as it
was before the edge's writes, so a fill and an issue may share a cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - Issues use
     - Fills
   * - dP
     - (no buffer)
     - P column 0 into column half 0, from the scalar at position 12
   * - dV, quarter k (bursts 16k to 16k + 15)
     - column half k mod 2
     - P column k + 1 (dS column 0 in quarter 3) into the other half
   * - dK, quarters 0 to 2
     - column half k mod 2
     - dS column k + 1 into the other half
   * - dK, quarter 3
     - column half 1
     - K sub-block 0 into column half 0 (burst 48, positions 0 to 3) and
       dS row 0 into row half 0 (burst 48, positions 4 to 7)
   * - dQ, sub-block sb (bursts 16 sb to 16 sb + 15)
     - column half sb mod 2, row half q mod 2
     - K sub-block sb + 1 into the other column half (positions 0 to 3 of
       burst 16 sb, sb = 0 to 2) and dS row q + 1 into the other row half

Phase boundaries
----------------

The table lists, for each memory that both phases of a boundary use or that
the ending phase still writes, the ending phase's last access and the next
phase's first. Positions are in the burst and phase named.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Boundary
     - Memory
     - Last access of the ending phase
     - First access of the next phase
   * - dQ to S
     - K/V
     - dQ burst 32, position 1
     - dQ burst 63, position 14
   * -
     - dS
     - dQ burst 63, position 9
     - S burst 1, position 10 (write of P row 0)
   * - S to dP
     - Q/dO
     - S burst 63, position 9 (Q row)
     - S burst 63, position 13 (dO row)
   * -
     - K/V
     - S burst 63, position 13
     - S burst 63, position 14
   * -
     - L/D
     - S burst 62, position 14
     - S burst 63, position 14
   * -
     - P
     - writes at dP burst 0, positions 10 to 13
     - dP burst 1, position 10 (row 0 comes from dS)
   * -
     - dS
     - S burst 1, positions 10 to 13 (P row 0)
     - dP burst 0, position 10 (read of the copy)
   * - dP to dV
     - Q/dO
     - dP burst 63, position 9
     - dP burst 63, position 13
   * -
     - P
     - dP burst 63, position 13
     - dP burst 63, position 14
   * -
     - dS
     - writes at dV burst 0, positions 10 to 13
     - dV burst 47, position 14
   * - dV to dK
     - Q/dO
     - dV burst 63, position 12
     - dV burst 63, position 13
   * -
     - dS
     - dV burst 63, position 10
     - dV burst 63, position 14
   * -
     - dV pair
     - writes at dK burst 0, positions 10 to 13
     - (not used by dK)
   * - dK to dQ
     - K/V
     - dK burst 48, position 1
     - dK burst 63, position 14
   * -
     - dS
     - dK burst 48, position 5
     - dK burst 63, position 14
   * -
     - dK pair
     - writes at dQ burst 0, positions 10 to 13
     - (not used by dQ)

The dV and dK results spill 14 cycles into the next phase on their own
macros, which the next phase does not use. The dQ phase writes none of these
memories, so nothing spills into S.

The scheduler may hold the first issue of S (until the query buffer and key
half are full), dV and dK (until the previous key block's dV or dK has been
read for result-out) and dQ (until the staged dQ is merged). A hold delays every access of
the next phase and none of the ending phase. In every row above the ending
phase's last access comes first, so a hold only widens the gap. dP never
waits, so the P row 0 arrangement always meets the cycles above.

Loader writes
-------------

The loader writes the next query block and the next key block while steps
run. It requests a write of a beat, or of each of the four words of an L/D
beat, in a cycle in which the beat is at the head of its port register and
the target memory will be free in the next cycle. It decides this from
registers only: its port register, its buffer state and the read
announcements ``kv_read_ahead`` and ``ld_read_ahead`` of the K/V and L/D
feeders. The request is registered in the engine next to its macros and
reaches them one cycle later. Each pair of macros that shares a pin channel
(the K/V macro and the Q/dO macro of the same column and band) has one
write register, and the L/D macro has its own. A beat targets one macro,
so the two macros of a pair never take a write in the same cycle.

A buffer's full flag rises at the edge at which the macro takes the
buffer's last write, one edge after the loader's last request. The
sequencer therefore never reads a word that is still in a write register.

.. list-table::
   :header-rows: 1

   * - Memories
     - When the loader writes
     - Why it never meets a read
   * - Q/dO (8)
     - any cycle, into a part of a buffer that is not yet full
     - The sequencer reads only the buffer of the current step, which is
       full from the first issue of S until its release after the last dK
       issue. The loader writes that buffer again only after the release.
   * - K/V (8)
     - a cycle before one in which the sequencer makes no K/V read
     - The K/V feeder raises ``kv_read_ahead`` one cycle before each read
       reaches the macros, and the loader makes no K/V request while it is
       high. A half in use is full and takes no writes until its release
       after the key block's last dQ phase.
   * - L/D (1)
     - a cycle before one in which the sequencer makes no L/D read
     - As K/V, with ``ld_read_ahead``. Both buffers share the macro, so
       the arbitration is needed here even though the buffers differ.

The sequencer reads K/V in 2,064 cycles of a 5,120-cycle step (every cycle
of S and dP, 4 in dK and 12 in dQ), which leaves about 3,000 cycles for the
256 K and V beats of the next key block. It reads L/D in 128 cycles of a
step, and a query block needs 64 L/D writes.

Staged dQ
---------

The dQ stage writes the merge tree's output into the staged dQ during a dQ
phase and reads it back during the merge. The tree gives four FP32 values
per dQ issue, so the stage writes one 256-bit word every two cycles, to
``u_sram_dq0`` and ``u_sram_dq1`` in turn. The merge reads one word per
beat, and reads it again while result-out holds the merge. Fill and merge
belong to one state sequence of the stage, and a dQ phase is
held at its first issue until the previous step's merge has ended, so the
fill of step n + 1 never meets the merge of step n.

The running-dQ additions of the merge run on the merge tree's four final
adders. These are idle during every merge, because tree results arrive
only while the stage fills. A registered mode in the tree (``merge_mode``)
switches the final adders from the two quad sums to the stage's operand
registers, which hold four running-dQ values and four staged values. The
mode follows the stage's merge state but changes only while the tree holds
no result, and the stage feeds a half beat only in merge mode. Each lane
selects its two operands with registers of its own, loaded at the same edge
as the mode.

The sum of a half beat is ready five edges after the stage feeds it, one
for the operand registers and four for the stages of the final adder. Each
half beat takes one cycle of the adders, so without a stall a beat leaves
every two cycles. A stalled result-out holds the staged read, the operand
registers and the final adders together.

dK/dV result stream
-------------------

After the last dK result of a key block is written, the dK/dV access reads
the 256 dV words and then the 256 dK words for result-out. It takes any
cycle in which the pair has no result write and no preload read. The next
key block's first dV phase is held until the dV block's last word has been
read for result-out, and its first dK phase until the dK block's has, so in
normal operation the stream has its pair to itself and the arbitration only
guards it.

How the schedule was checked
----------------------------

This page was checked by reading the RTL of the step scheduler, the
broadcast source, the K/V, L/D and P/dS feeders, the dK/dV access, the
loader, the dQ stage, the merge tree and the engine level that joins their
ports onto the macros. An assertion in the table fires in simulation when
its claim fails. This page gives no simulation results.

.. list-table::
   :header-rows: 1

   * - Claim
     - Rests on
   * - Access offsets and slot positions
     - Register depths in the RTL, and the unit simulation of the
       sequencer, which measured the same positions
   * - P and dS, one access per cycle
     - RTL assertions ``a_p_single`` and ``a_ds_single`` in the P/dS feeder
   * - dK and dV pairs, write and preload apart
     - RTL assertions ``a_dv_single`` and ``a_dk_single``
   * - Result stream kept apart from writes and preloads
     - Request logic of the dK/dV access, and assertions ``a_dv_kept``,
       ``a_dk_kept`` and ``a_block_end``
   * - Staged dQ, one access per macro and cycle
     - Two RTL assertions in the dQ stage, and its assertion that a dQ
       phase starts only while the stage is idle
   * - Q/dO loader writes
     - Buffer states of the loader and the scheduler's release, read from
       the RTL, and the engine's assertion ``a_qd_single``
   * - K/V and L/D loader writes
     - The loader's write condition, read from the RTL, assertion
       ``a_read_ahead`` in the K/V and L/D feeders, and the engine's
       assertions ``a_kv_single`` and ``a_ld_single``
   * - Final adders shared by the tree and the merge
     - Assertions ``a_final_shared``, ``a_tree_mode`` and ``a_select_copy``
       in the merge tree, and ``a_merge_mode`` in the dQ stage
   * - Column and row buffer halves, P row 0 in dS, phase boundaries
     - Decode of the step scheduler and the P/dS feeder, and the unit
       simulation of the sequencer
