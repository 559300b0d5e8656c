Engine interface
================

``fab_engine`` computes dQ, dK and dV of one attention head. You load a
32-key block (K, V) and then stream 64-row query blocks (Q, dO, L2, D) past
it. The engine returns dQ merged with the running dQ of earlier key blocks,
and after the last query block of a key block it returns that block's dK and
dV. Every port except the AHB-Lite slave is on ``clk``. The AHB-Lite slave
is on ``hclk``, which is asynchronous to ``clk``.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both valid and ready are high. A valid, once raised, stays high with
its data stable until the transfer. Ready may rise and fall at any time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Compute clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - Compute reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 2 ns
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 41
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 41
     - Scan chain outputs
   * - ``opin_valid``
     - in
     - 1
     - Operand beat valid
   * - ``opin_ready``
     - out
     - 1
     - Operand beat accepted
   * - ``opin_data``
     - in
     - 256
     - Operand beat
   * - ``opin_kind``
     - in
     - 3
     - Kind of the beat (see Operand-in)
   * - ``opin_last``
     - in
     - 1
     - Last beat of a block
   * - ``res_valid``
     - out
     - 1
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - Result beat accepted
   * - ``res_data``
     - out
     - 256
     - Result beat, 8 FP32 values
   * - ``res_kind``
     - out
     - 2
     - 0 dQ, 1 dK, 2 dV
   * - ``res_last``
     - out
     - 1
     - Last beat of a result block
   * - ``dqr_valid``
     - in
     - 1
     - Running-dQ beat valid
   * - ``dqr_ready``
     - out
     - 1
     - Running-dQ beat accepted
   * - ``dqr_data``
     - in
     - 256
     - Running-dQ beat, 8 FP32 values
   * - ``dqr_last``
     - in
     - 1
     - Last beat of a running-dQ block
   * - ``dqr_seq``
     - in
     - 16
     - Sequence number of the block the beat belongs to
   * - ``sem_req_valid``
     - out
     - 1
     - Semaphore request valid
   * - ``sem_req_ready``
     - in
     - 1
     - Semaphore request accepted
   * - ``sem_req_seq``
     - out
     - 16
     - Requested sequence number
   * - ``sem_gnt_valid``
     - in
     - 1
     - Semaphore grant valid
   * - ``sem_gnt_ready``
     - out
     - 1
     - Semaphore grant accepted
   * - ``sem_gnt_seq``
     - in
     - 16
     - Granted sequence number
   * - ``hsel`` ... ``hrdata``
     - 
     - 
     - AHB-Lite slave, 32-bit data, 12-bit address

Scan chains: ``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` belong to tile
t (t = 0 to 7). Chains 32 to 39 are the top's ``clk`` chains and chain 40
is the top's ``hclk`` chain. In functional operation tie ``test_mode`` and
``scan_en`` low.

Sequence numbers
----------------

A step is one query block against the resident key block. The pass runs
key blocks j = 0 to KEY_BLOCKS and, for each, query blocks i = 0 to
QUERY_BLOCKS (both registers hold the count minus one). The global key
block number is J = (KEY_BASE + j) mod 256. The sequence number of step
(i, j) is {i[7:0], J[7:0]}: the query block in bits 15:8 and the global key
block in bits 7:0.

Operand-in
----------

Each beat carries 16 BF16 values, value n in ``opin_data[16n+15:16n]``
(L/D beats carry FP32 values). Beats of one kind form blocks. The engine
counts the beats of each kind and ends a block at its count. A block's last
beat must carry ``opin_last``.

.. list-table::
   :header-rows: 1

   * - ``opin_kind``
     - Content
     - Beats
     - Beat b holds
   * - 0
     - Q, row order
     - 256
     - Q[q][16w .. 16w+15], q = b / 4, w = b mod 4
   * - 1
     - dO, row order
     - 256
     - dO[q][16w .. 16w+15], as kind 0
   * - 2
     - Q, column order
     - 256
     - Q[16s .. 16s+15][d], d = b / 4, s = b mod 4
   * - 3
     - dO, column order
     - 256
     - dO[16s .. 16s+15][d], as kind 2
   * - 4
     - K
     - 128
     - K[key][16w .. 16w+15], key = b / 4, w = b mod 4
   * - 5
     - V
     - 128
     - V[key][16w .. 16w+15], as kind 4
   * - 6
     - L2 and D
     - 16
     - rows q = 4b + r (r = 0 to 3): L2[q] in bits 64r+31:64r, D[q] in
       bits 64r+63:64r+32, both FP32
   * - 7
     - reserved
     - 
     - dropped, and OPERAND_ERROR is set

A query block is five blocks: kinds 0, 1, 2, 3 and 6, in any order, and
they may be interleaved beat by beat. A key block is a K block and a V block.
The engine holds two query blocks (the one in use and the next) and two key
blocks (the one in use and the next). A beat whose block has no free buffer
waits with ``opin_ready`` low until the step or key block that holds the
buffer has made its last read of it.

Send operands in the order in which the pass uses them: key block j's K and
V, then its query blocks 0 to QUERY_BLOCKS, then key block j+1, and so on.
Key block j+1 may be sent ahead of key block j's query blocks, but no
further, or the port waits forever. Operands may arrive before START. The
engine does not check that a pass is given the blocks it needs: a pass that
is short of operands waits.

``opin_ready`` also falls for single cycles while the loader waits for a
free memory cycle, and for three cycles after each L/D beat.

Result-out
----------

Each beat carries 8 FP32 values, value n in ``res_data[32n+31:32n]``.

.. list-table::
   :header-rows: 1

   * - ``res_kind``
     - Block
     - Beats
     - Beat b holds
   * - 0
     - dQ of step (i, j), merged with the running dQ
     - 512
     - dQ[q][8w .. 8w+7], q = b / 8, w = b mod 8
   * - 1
     - dK of key block j
     - 256
     - value n: dK[4n + k][d], k = b / 64, d = b mod 64
   * - 2
     - dV of key block j
     - 256
     - as dK

``res_last`` marks the last beat of each block. Blocks are never
interleaved. dQ blocks leave in step order. A key block's dV and then its dK
leave after that key block's last dK phase. The order between the dK and dV
blocks of key block j and the dQ blocks of steps near the end of key block j
is free: software sorts them by ``res_kind``. At a block boundary a dV or dK
block whose first beat is already waiting in the engine goes first, so a dQ
block can come between a key block's dV and its dK.

dQ and dK leave without the softmax scale. dK and dV are sums over all query
blocks of the pass for that key block.

Semaphore and running-dQ return
-------------------------------

Step (i, j) ends with its dQ partial staged inside the engine. The engine
then presents a request with the step's sequence number on ``sem_req_*``
and holds it until ``sem_req_ready``. The network grants the turn with a
grant of the same number on ``sem_gnt_*``. The engine admits the partial on
that grant, once its counter for query block i shows that key block j-1 of
this pass has been merged. For J = 0 the partial leaves on result-out
unchanged. For any other J the network sends the running dQ of query block
i as a block of 512 beats on ``dqr_*``, in the dQ beat order above, each
beat with ``dqr_seq`` equal to the admitted number and ``dqr_last`` on the
last. The engine adds running + partial beat by beat, and sends the sum on
result-out as a dQ block. A merge of 512 beats takes at least 1,024 cycles.

``sem_gnt_ready`` is high whenever the compute domain is out of reset. The
network must present a grant only after the edge at which it took the
request. A grant that comes earlier, or while no request waits for a grant,
or whose number differs from the request's, is dropped and sets
GRANT_ERROR.

``dqr_ready`` is high whenever the compute domain is out of reset and no
return beat is held. Each beat is taken into a register and compared with
the pending request's number. A beat whose number differs, or that arrives
while no return is expected (no request pending, J = 0, or all 512 beats
of the block already taken), is dropped and sets RETURN_ERROR. A beat that
matches is held, with ``dqr_ready`` low, until the merge takes it, so the
return may begin before the grant. A block whose ``dqr_last`` is missing on
beat 511, or present on another beat, also sets RETURN_ERROR, and the
merge still counts 512 beats.

Latency bounds
--------------

The engine runs a step in exactly 5,120 cycles, with no bubble between
steps or phases, while:

* every block of the next query block has arrived before the current step
  ends, and the next key block's K and V before the last step of the
  current key block ends;
* the grant, and for J > 0 the first return beat, arrive within 3,000
  cycles of ``sem_req_valid`` rising, and the return and result-out then
  keep up with one beat every two cycles;
* result-out accepts a key block's dV and dK (512 beats) within 2,500 cycles
  of the end of that key block's last dK phase, alongside the dQ blocks.

When the outside is slower, the step scheduler waits at a phase boundary and
never overwrites data in use. It holds a dQ phase until the staged dQ of the
previous step has been merged, holds the dV phase of a key block's first step
until the previous key block's dV has left its memory for result-out, and
holds its dK phase until the previous dK has left its memory the same way.

Resets
------

Each domain's reset passes through a two-flop reset synchronizer of its own
clock, for assertion and release alike, so the engine's ports change only
just after a rising edge of their clock. Count the rising edges of ``clk``
from the first one after ``rst_n`` changes as edge 1. Because ``rst_n`` is
asynchronous, the synchronizer can take a change one edge later than the
table says, and every edge number can then be one higher.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - Last edge at which a ``clk`` port can transfer
     - 3
     - 
   * - Logic held in reset
     - from edge 4
     - until edge 8
   * - First edge at which a ``clk`` port can transfer
     - 
     - 9

A transfer at edges 1 to 3 after ``rst_n`` falls is taken by logic that is
still running, and is then lost with the reset. No port takes a transfer
while the logic behind it is in reset. The logic stays in reset for at least
five cycles and the ports stay closed for at least six, so that the other
domain sees even the shortest reset. Hold a reset low for at least two
cycles of its clock, with the clock running. While the ports are closed,
every valid and ready of ``clk`` that the engine drives is low. From edge 9
on, ``sem_gnt_ready`` and ``dqr_ready`` are high, so that a grant or return
beat that the network held through the reset is taken and dropped before any
new request.

The fabric reset works the same way on ``hclk``. Its port is the AHB-Lite
slave, whose address phases are held or dropped as given at the end of this
section.

A compute reset alone (``rst_n`` low, ``hresetn`` high) clears every buffer,
counter and the pass in progress. Operand and result blocks in progress are
lost, a pending semaphore request is withdrawn, and staged dQ is discarded.
Operands must be sent again from the start of a pass. The fabric side sees
the compute reset within four ``hclk`` cycles of ``rst_n`` falling, or one
cycle later if a synchronizer takes the change late, and shows
COMPUTE_RESET in STATUS while it lasts. BUSY clears when COMPUTE_RESET
shows. If BUSY was set, ABORTED sets one ``hclk`` cycle later. DONE keeps
its value. For a pass whose results have all been transferred, ABORTED may
still be set in place of DONE if ``rst_n`` falls less than two ``clk``
cycles after the edge that transferred the pass's last result beat, or less
than four if a synchronizer takes a change late.

A fabric reset alone (``hresetn`` low, ``rst_n`` high) returns every
register to its reset value. STEPS then counts the steps that end after the
register block leaves reset. A pass in progress continues with the
configuration it captured at START. A START that completes at edge 1 after
``hresetn`` falls starts its pass, and one at edge 2 may, if the block takes
the change late. Such a pass runs with the configuration written before it.
When the fabric side leaves reset it takes BUSY from the compute side's
running state, so START is refused until such a pass ends. The pass's end
then clears BUSY without setting DONE, since the START that began it was
lost with the reset. No pass starts because of a reset of either domain.

After ``hresetn`` rises, the register block leaves reset only once the
compute side has confirmed that it saw the fabric reset. Counting the first
rising edge of ``hclk`` after ``hresetn`` rises as edge 1, the block leaves
reset at edge 12 or 13 with ``clk`` running at 909 ps. If the fabric side
already sees a compute reset at edge 9, the confirmation is not awaited and
the block leaves reset at edge 10. If ``rst_n`` falls while the block waits,
it leaves reset by edge 13. Each of these edges is one later if a
synchronizer takes a change late.

What becomes of an AHB address phase depends on the ``hclk`` edge at which
it completes, counted from the last change of ``hresetn``:

.. list-table::
   :header-rows: 1

   * - Address phase completes
     - Outcome
   * - Before ``hresetn`` falls
     - Served as usual. An ERROR response whose first cycle ends at edge 1
       ends at edge 2 with ``hresp`` OKAY.
   * - At edge 1 or later after ``hresetn`` falls, while ``hresetn`` is
       still low
     - Dropped. Its data phase completes at the next edge with OKAY, has no
       effect and reads 0.
   * - At edge 1 or later after ``hresetn`` rises, before the block leaves
       reset
     - Held. Its data phase waits with ``hreadyout`` low until the edge at
       which the block leaves reset, and is then served as usual.

The block can take a change of ``hresetn`` one edge late, so an address
phase that completes at edge 1 after the change can have the outcome of one
before it. A held access is dropped in the same way if ``hresetn`` falls
again. From edge 2 after ``hresetn`` falls until the block leaves reset,
``hreadyout`` is high and ``hresp`` is OKAY at every edge except while an
access is held. AHB-Lite masters drive IDLE while ``hresetn`` is low, so no
address phase is dropped in normal operation.

Registers
---------

Every register is 32 bits wide and word aligned. Accesses must be 32-bit
(``hsize`` = 2). A transfer with another size, an unaligned address or an
address not in the table gets an ERROR response and sets AHB_ERROR. Reads of
reserved bits return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46414210
     - bits 7:0 LANES, bits 31:8 0x464142
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 START: write 1 to start a pass
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bit 3 COMPUTE_RESET
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - bit 0 AHB_ERROR, bit 1 GRANT_ERROR, bit 2 RETURN_ERROR,
       bit 3 OPERAND_ERROR
   * - 0x010
     - QUERY_BLOCKS
     - RW
     - 0
     - bits 5:0, query blocks per key block minus one
   * - 0x014
     - KEY_BLOCKS
     - RW
     - 0
     - bits 7:0, key blocks per pass minus one
   * - 0x018
     - KEY_BASE
     - RW
     - 0
     - bits 7:0, global number of the pass's first key block
   * - 0x01C
     - SCALE
     - RW
     - 0
     - FP32 constant c, the softmax scale times log2(e)
   * - 0x020
     - STEPS
     - RO
     - 0
     - bits 15:0, steps completed since the last START

A write to ID, STATUS or STEPS is ignored and a read of CTRL returns 0, both
with OKAY.

Any write to CTRL, QUERY_BLOCKS, KEY_BLOCKS, KEY_BASE or SCALE while BUSY
or COMPUTE_RESET is set gets an ERROR response, changes nothing and sets
AHB_ERROR. This holds for a CTRL write with bit 0 clear too, because the
response is decided from the address phase alone. Out of those states, a
write of 0 to bit 0 of CTRL does nothing.

BUSY is set by the START write itself, in the cycle that completes it, so a
write to CTRL or a configuration register whose address phase completes in
that cycle gets ERROR. The compute side then captures the configuration and
runs the pass. BUSY clears and DONE sets when that pass ends, once the last
beat of every dQ, dV and dK block of the pass has been transferred on
result-out. START clears DONE and ABORTED. A compute reset sets ABORTED as
described under Resets.

The error bits of the compute side (GRANT_ERROR, RETURN_ERROR and
OPERAND_ERROR) reach ERROR within four ``hclk`` cycles of the event. Two
events of one kind closer than that may set the bit once. An event less than
four ``clk`` cycles before ``rst_n`` falls, or later in that compute reset,
may be lost, and so may an event while the register block is in reset.
Writing 1 to a bit clears it. STEPS counts the steps whose dQ phase has ended.

An ERROR response takes two cycles, with ``hreadyout`` low and ``hresp``
high in the first and both high in the second. Every other transfer
completes with no wait state.
