Tile
====

``fab_tile`` is the compute tile, placed eight times. Tile t owns keys 4t to
4t+3 of the resident key block. It is a pipeline that the top drives cycle
by cycle: every input is taken into a register at the tile's edge, and every
output leaves from a register at the tile's edge. The tile holds no schedule
of its own. The top sends the same control to all eight tiles in the same
cycle, with each tile's own operands.

Latency
-------

An issue is taken into the tile's input registers at clock edge E. The
result of the output whose last group was that issue is in the output
registers at edge E + 13, in every phase. The constant is
``fab_pkg::TILE_LATENCY`` (13). The issue's operand selects are taken one
edge earlier, at E - 1, and decoded into the lane select registers, which
take them at E with the rest of the issue.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - Clock, and the top's synchronized reset (active low, synchronous)
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 1, 1, 4
     - Scan
   * - ``scale``
     - 32
     - FP32 c, constant during a pass
   * - ``in_valid``
     - 1
     - An issue: one group of products
   * - ``in_phase``
     - 3
     - 0 S, 1 dP, 2 dV, 3 dK, 4 dQ
   * - ``in_acc``
     - 2
     - Accumulator of the output this group belongs to
   * - ``in_first``
     - 1
     - First group of the output: the sum starts from ``preload`` (dV, dK)
       or +0 (S, dP)
   * - ``in_last``
     - 1
     - Last group: the output is complete after this group
   * - ``in_own_next``
     - 1
     - Next cycle's issue takes operand b from ``own_data`` (S, dP)
   * - ``in_quad_next``
     - 1
     - Next cycle's issue is a dQ issue
   * - ``in_half_next``
     - 1
     - Column-buffer half read by the next cycle's issue (dV, dK: the P or
       dS column; dQ: the K sub-block)
   * - ``in_seg_next``
     - 2
     - Next cycle's issue, dV, dK: 16-row segment of the column; dQ:
       dimension quad c
   * - ``in_row_half_next``
     - 1
     - Next cycle's issue, dQ: dS row register half
   * - ``bcast_data``
     - 256
     - Broadcast word, 16 BF16 (S: Q row, dP: dO row, dV: dO column,
       dK: Q column; unused in dQ)
   * - ``own_data``
     - 256
     - The tile's K/V word, 16 BF16 (S: K row, dP: V row; K sub-block
       fill when ``kb_we``)
   * - ``preload``
     - 32
     - FP32 running sum, read with ``in_first`` in dV and dK
   * - ``row_value``
     - 32
     - FP32 L2 (S) or D (dP), read with ``in_last``
   * - ``sc_data``
     - 16
     - BF16 scalar: in dP, P[q][k] of the output, read with ``in_last``;
       also the value for the writes below
   * - ``sc_col_we``
     - 1
     - Write ``sc_data`` to column-buffer half ``sc_half``, entry
       ``sc_index``
   * - ``sc_row_we``
     - 1
     - Write ``sc_data`` to dS row half ``sc_half``, key ``sc_index[1:0]``
   * - ``sc_half``, ``sc_index``
     - 1, 6
     - Target of the scalar writes
   * - ``kb_we``
     - 1
     - Write ``own_data`` to column-buffer half ``kb_half``, entries
       16 ``kb_key`` to 16 ``kb_key`` + 15
   * - ``kb_half``, ``kb_key``
     - 1, 2
     - Target of the K sub-block write

Every input is sampled at each edge. A write and an issue may fall in the
same cycle. An issue reads the buffers as they were before that edge's
writes.

The five operand selects (``in_*_next``) lead their issue by one cycle. The
values in cycle c belong to the issue in cycle c + 1, the cycle in which
``in_valid`` is high, and they are not used when cycle c + 1 has no issue.
They must agree with that issue's ``in_phase``: ``in_own_next`` is 1 for S
and dP, ``in_quad_next`` is 1 for dQ, and both are 0 for dV and dK. The
tile's assertion ``a_selects_phase`` checks this at every issue.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - A result, 13 cycles after the issue with ``in_last``
   * - ``out_phase``, ``out_acc``
     - 3, 2
     - Phase and accumulator of the result
   * - ``out_data``
     - 128
     - S: P in bits 15:0. dP: dS in bits 15:0. dV, dK: FP32 in bits 31:0.
       dQ: four FP32, dimension 4c + n in bits 32n+31:32n
   * - ``scan_out``
     - 4
     - Scan

Unused bits of ``out_data`` are 0.

Operands of an issue
--------------------

Lane l (0 to 15) multiplies one pair of BF16 values. The selects named
below are the ones given for the issue, a cycle before it.

* S, dP: lane l multiplies ``bcast_data`` value l by ``own_data`` value l.
  The 16 products form one group.
* dV, dK: lane l multiplies ``bcast_data`` value l by column-buffer half
  ``in_half_next`` entry 16 ``in_seg_next`` + l. The 16 products form one
  group.
* dQ: lane l = 4n + key (n, key = 0 to 3) multiplies dS row half
  ``in_row_half_next`` key ``key`` by column-buffer half ``in_half_next``
  entry 16 key + 4 ``in_seg_next`` + n. Lanes 4n to 4n+3 form group n, in
  ascending key order, and each group is one dQ output.

Column-buffer half h holds 64 BF16 entries. In dV and dK, entry q is the P
or dS value of query row q for the key being processed. In dQ, entry
16 key + m is K[4t + key][16 sb + m] for the current dimension block sb.

Accumulators
------------

S, dP, dV and dK outputs sum four groups. The top issues them in bursts of
16: group g = 0 to 3 outer, accumulator a = 0 to 3 inner, so the groups of
one output are exactly four cycles apart. The tile's FP32 adder works over
four cycles with its result fed back to the next group of the same
accumulator. The top never inserts an idle cycle inside a burst.

In S the result is P = exp2(fp32(fp32(S x c) - L2)) and in dP it is
dS = bf16(P x fp32(dP - D)), both per the arithmetic page. ``row_value``
and, in dP, ``sc_data`` are taken with the ``in_last`` issue of the output
and carried down the pipeline by the tile.

Order of issues in a step
-------------------------

Each phase is 1,024 issues. The top's step scheduler issues:

* S: for q = 0..63, g = 0..3, k = 0..3: ``bcast_data`` = Q row word (q, g),
  ``own_data`` = K word (key 4t+k, g), ``in_acc`` = k, ``row_value`` = L2[q].
  Output (q, k) is P[q][4t+k].
* dP: as S with dO and V, ``row_value`` = D[q] and ``sc_data`` = P[q][4t+k].
  Output (q, k) is dS[q][4t+k].
* dV: for k = 0..3, dq = 0..15, s = 0..3, n = 0..3: ``bcast_data`` = dO
  column word (d = 4 dq + n, s), column half holding P[.][4t+k],
  ``in_seg_next`` = s, ``in_acc`` = n, ``preload`` = running dV[4t+k][d].
  Output is dV[4t+k][d].
* dK: as dV with Q column words and the dS column.
* dQ: for sb = 0..3, q = 0..63, c = 0..3: ``in_first`` = ``in_last`` = 1,
  K sub-block sb in half ``in_half_next``, dS row (q) in
  ``in_row_half_next``, ``in_seg_next`` = c. Output is the tile's partial
  dQ[q][16 sb + 4c + n], n = 0 to 3.
