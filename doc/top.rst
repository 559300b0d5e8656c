Top level
=========

``fab_engine`` holds the eight tiles, the 25 memories and the shared logic.
This page gives the units, their files and the signals between them. All
signals are on ``clk`` unless the page says otherwise. A pulse is high for
one cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module (file under ``rtl/``)
     - Contents
   * - Engine
     - ``fab_engine`` (``fab_engine.sv``)
     - Instances, reset copies, memory port multiplexers, loader write
       registers, port gating
   * - Tile (x8)
     - ``fab_tile`` (``tile/``)
     - Dot path, softmax-gradient unit, buffers
   * - Sequencer
     - ``fab_sequencer`` (``top/``)
     - Step scheduler, broadcast source and column copies, K/V feeders,
       P/dS and L/D feeders, dK/dV access, P, dS and dK/dV memory control
   * - Loader
     - ``fab_loader`` (``top/``)
     - Operand-in port register, beat counters, buffer state, memory writes
   * - dQ path
     - ``fab_dq_path`` (``top/``)
     - Merge tree, dQ staging, counters, semaphore requester, running-dQ
       return, result-out arbiter. The running-dQ additions use the merge
       tree's final adders.
   * - Registers
     - ``fab_ahb_regs`` (``top/``, on ``hclk``)
     - AHB-Lite slave, registers, fabric side of the crossings
   * - Pass control
     - ``fab_pass_ctrl`` (``top/``)
     - Compute side of the crossings: start handshake, configuration
       capture, pass state, events toward ``hclk``
   * - Library
     - ``lib/``
     - ``fab_reset_sync``, ``fab_sync``, ``fab_clock_gate``,
       ``fab_fp32_add``, memory wrappers ``fab_sram_*``
   * - Memory models
     - ``models/``
     - Simulation models of the fakeram macros

Memory instances
----------------

Each memory is a wrapper instance in ``fab_engine`` with the macro inside as
``u_macro``. The wrapper ports are ``clk``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata``. Read data appears after the edge that takes the
address (one cycle). A write returns the old word on ``rdata``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content and word layout
   * - ``u_sram_qrow0``, ``u_sram_qrow1``
     - fakeram7_256x256
     - Q row order of query buffer 0 or 1; address 4q + w
   * - ``u_sram_dorow0``, ``u_sram_dorow1``
     - fakeram7_256x256
     - dO row order; as Q
   * - ``u_sram_qcol0``, ``u_sram_qcol1``
     - fakeram7_256x256
     - Q column order; address 4d + s, value n = Q[16s + n][d]
   * - ``u_sram_docol0``, ``u_sram_docol1``
     - fakeram7_256x256
     - dO column order; as Q
   * - ``u_sram_kv0`` .. ``u_sram_kv7``
     - fakeram7_64x256
     - Tile t's K and V. Address 32h + 16v + 4k + w: key half h, v = 0 for
       K and 1 for V, key 4t + k, word w
   * - ``u_sram_p``, ``u_sram_ds``
     - fakeram_256x128
     - P or dS. Address 4q + k, value t = P[q][4t + k]
   * - ``u_sram_dk0``, ``u_sram_dk1``
     - fakeram_256x128
     - dK running sums. Macro m, address 64k + d, value n = dK[4(4m + n) + k][d]
   * - ``u_sram_dv0``, ``u_sram_dv1``
     - fakeram_256x128
     - dV running sums; as dK
   * - ``u_sram_dq0``, ``u_sram_dq1``
     - fakeram7_256x256
     - Staged dQ. Word w of row q (dQ[q][8w .. 8w+7]) in macro w mod 2 at
       address 4q + w / 2
   * - ``u_sram_ld``
     - fakeram7_128x64
     - L2 and D. Address 64b + q for query buffer b; bits 31:0 L2[q],
       bits 63:32 D[q]

Only one unit reads and writes most memories. The Q/dO, K/V and L/D
memories are written by the loader and read by the sequencer. A read of the
sequencer reaches the macro through combinational port multiplexers in
``fab_engine``. A write of the loader passes one more register, the write
register of its macro pair, and reaches the macro one cycle after the
loader's request. The loader writes a Q/dO buffer only while it is not
full, and the sequencer reads only full buffers, so the two never meet on
one Q/dO macro. The K/V and L/D feeders announce each read one cycle ahead,
and the loader makes no request to those macros while the announcement is
high. Assertions ``a_qd_single``, ``a_kv_single`` and ``a_ld_single`` in
``fab_engine`` check that no macro gets a read and a write in one cycle.

Each pair of macros that shares a pin channel, the K/V macro and the Q/dO
macro of the same column and band, has one write register (``g_write[g]``).
It holds the two write enables, which are reset, and an address and a data
register behind a clock gate that opens on a request of the pair. A beat
targets one macro, so the two macros of a pair never take a write in the
same cycle. The L/D macro has a write register of its own.

.. list-table::
   :header-rows: 1

   * - Write register
     - Macros
     - Band
     - Reset copy
   * - ``g_write[0]``
     - ``u_sram_kv0``, ``u_sram_qrow0``
     - south
     - ``g_logic[12]``
   * - ``g_write[1]``
     - ``u_sram_kv1``, ``u_sram_dorow0``
     - north
     - ``g_logic[13]``
   * - ``g_write[2]``
     - ``u_sram_kv2``, ``u_sram_qrow1``
     - south
     - ``g_logic[14]``
   * - ``g_write[3]``
     - ``u_sram_kv3``, ``u_sram_dorow1``
     - north
     - ``g_logic[15]``
   * - ``g_write[4]``
     - ``u_sram_kv4``, ``u_sram_qcol0``
     - south
     - ``g_logic[16]``
   * - ``g_write[5]``
     - ``u_sram_kv5``, ``u_sram_docol0``
     - north
     - ``g_logic[17]``
   * - ``g_write[6]``
     - ``u_sram_kv6``, ``u_sram_qcol1``
     - south
     - ``g_logic[18]``
   * - ``g_write[7]``
     - ``u_sram_kv7``, ``u_sram_docol1``
     - north
     - ``g_logic[19]``
   * - L/D write register
     - ``u_sram_ld``
     - south, between columns 1 and 2
     - ``g_logic[20]``

dS addresses 0 to 3 briefly hold P row 0, from S burst 1 to dP burst 1.
The last S results are written to P in the same cycles in which dP burst 0
would read P row 0, so the sequencer writes the S results of row 0 to both
memories and dP reads row 0 from dS, which is otherwise idle then. dP's own
results of row 0 replace the copy. The memory schedule page gives the
cycles.

Resets and gating
-----------------

``fab_reset_sync`` turns each raw reset into two signals of its clock:
``logic_rst_n``, the synchronous reset of every flop of that domain, and
``port_enable``, which falls one cycle before ``logic_rst_n`` and rises in
the same cycle as ``logic_rst_n`` or later. ``fab_engine`` ANDs
``port_enable`` into every valid and ready it drives and into every valid
and ready it takes. Every ``fab_clock_gate`` enable is ORed with the
domain's reset, so that gated flops see it.

Two flops of ``fab_ahb_regs`` also take the raw ``hresetn`` as a synchronous
clear: the address-phase valid flag and the second cycle of an ERROR
response. The bus then sees ``hreadyout`` high and OKAY from the start of a
fabric reset, and the capture holds only an address phase that completes
after ``hresetn`` rises.

The last two stages of the synchronizer are built per copy: each of the
``LOGIC_COPIES`` reset registers (``g_logic[c].logic_q``) has a register of
its own ahead of it (``g_logic[c].ahead_q``), loaded from the stretched
reset, and the ``PORT_COPIES`` port-enable registers (``g_port[c].port_q``)
are loaded from that reset and one shared stage (``delayed``). Every
register has the ``keep`` attribute, and every reset copy is two stages from
the same logic, so all copies change at the same edge and the edge table in
the Resets section of the engine interface holds for each of them. The
compute synchronizer ``u_reset_clk`` has 22 reset copies and four
port-enable copies, so that no single reset net spans the die; with a stage
ahead of each copy, the placer can set that stage between the synchronizer
and the copy, so that no net of either stage spans the die either (run
engine-15 after its clock tree: reset copies 6 and 19, loaded from one
shared stage across the die, missed by 34.2 ps). The fabric synchronizer
``u_reset_hclk`` has one of each.

Copy table
~~~~~~~~~~

The first table maps each copy of the compute reset and port enable to its
original and to what it drives. The original is the single register of a
synchronizer with one copy, ``logic_q`` or ``port_q``.

.. list-table::
   :header-rows: 1

   * - Copy in ``u_reset_clk``
     - Original
     - Drives
   * - ``g_logic[0]``
     - ``logic_q``
     - pass control
   * - ``g_logic[1]``
     - ``logic_q``
     - loader
   * - ``g_logic[2]``
     - ``logic_q``
     - sequencer core: step scheduler, result tags, result write address
   * - ``g_logic[3]``
     - ``logic_q``
     - broadcast source and column copies
   * - ``g_logic[4]``
     - ``logic_q``
     - K/V feeder control and the feeder clock gates of the south tiles
       (even tiles)
   * - ``g_logic[5]``
     - ``logic_q``
     - feeder clock gates of the north tiles (odd tiles)
   * - ``g_logic[6]``
     - ``logic_q``
     - P/dS feeder
   * - ``g_logic[7]``
     - ``logic_q``
     - L/D feeder
   * - ``g_logic[8]``
     - ``logic_q``
     - dK/dV access
   * - ``g_logic[9]``
     - ``logic_q``
     - dQ path but its merge tree
   * - ``g_logic[10]``
     - ``logic_q``
     - tile reset registers of tiles 0 to 3
   * - ``g_logic[11]``
     - ``logic_q``
     - tile reset registers of tiles 4 to 7
   * - ``g_logic[12]`` to ``g_logic[19]``
     - ``logic_q``
     - write registers and clock gate of write group ``g_write[g]``, copy
       12 + g, one a group so that each sits with its group
   * - ``g_logic[20]``
     - ``logic_q``
     - the L/D write register and its clock gate
   * - ``g_logic[21]``
     - ``logic_q``
     - the merge tree (its result valid pipeline, mode register and the
       enable of its clock gates, which the clock tree copies along the
       spine)
   * - ``g_port[0]``
     - ``port_q``
     - ``opin_valid``, ``opin_ready``
   * - ``g_port[1]``
     - ``port_q``
     - ``res_valid``, ``res_ready``
   * - ``g_port[2]``
     - ``port_q``
     - ``dqr_valid``, ``dqr_ready`` and the valids and readies of
       ``sem_req`` and ``sem_gnt``
   * - ``g_port[3]``
     - ``port_q``
     - crossing to ``u_ahb_regs`` (compute port enable seen on ``hclk``)

The second table lists the other duplicated registers. Each drives only its
share of the original's loads. Synthesis can merge equal registers of one
module whatever their attributes, so each copy of the L/D, P/dS, preload,
returned-beat and output-queue selects is an instance of the one-bit
register ``fab_copy_reg``, and each tile's copy of the scale is an instance
of the 32-bit register ``fab_copy_word``. The other copies carry the
``keep`` attribute, and each is a register of its own in the synthesized
netlist. A copy that is loaded from its original changes one edge after it.
A copy that is loaded with the original's own input, or from a decode,
changes at the same edge as the register it stands for.

.. list-table::
   :header-rows: 1

   * - Copies
     - Original
     - Loaded
     - Each copy drives
   * - ``g_tile_reset``, ``tile_rst_n[t]``, one per tile
     - ``g_logic[10]`` (tiles 0 to 3), ``g_logic[11]`` (tiles 4 to 7)
     - from the original, one edge later
     - ``rst_n`` of tile t
   * - ``g_scale_copy[t].u_copy``, one of 32 bits per tile
     - ``u_pass_ctrl/cfg_scale``
     - from the original, one edge later
     - ``scale`` of tile t
   * - ``u_sequencer/u_bcast/g_copy[c].copy``, four of 256 bits
     - broadcast source (``source``)
     - from the original, one edge later
     - ``bcast_data`` of tiles 2c and 2c + 1
   * - ``u_sequencer/u_ld/g_select_copy[h]``, two
     - ``read_d`` (L2 or D)
     - from the original, one edge later
     - the select of one 16-bit half of ``tile_row_value``
   * - ``u_sequencer/u_pds/g_select_copy[t]``, one per tile
     - decode of a dS read, ``ds_ce`` and not ``ds_we``
     - from the decode, at the edge that sets ``scalar_load``
     - the P or dS select of tile t's scalar register
   * - ``u_sequencer/u_acc/g_preload_copy[t]``, a zero and a dK copy per
       tile
     - ``preload_zero`` and ``preload_dk``
     - from the original, one edge later
     - the select of tile t's preload register
   * - ``u_sequencer/u_acc/g_return_copy[w]``, eight
     - ``return_dk``
     - from the original's input (``read_busy_dk``), at the same edge
     - the dK or dV select of 32 bits w of the returned beat
   * - ``u_sequencer/u_acc/g_read_copy[w]``, eight
     - the output queue's read pointer (``read_entry``)
     - from the original's input, at the same edge
     - the entry select of 32 bits w of ``acc_out_data``
   * - ``u_dq_path/u_merge_tree/g_lane[l].select_running[b]`` and
       ``select_partial[b]``, four each per lane
     - ``merge_mode``
     - with the original's input (``mode_next``), at the same edge
     - the select of byte b of operand a or b of lane l's final adder
       (8 bits)
   * - ``g_qd_pick[m].g_part[p]``, four per Q/dO macro
     - the Q/dO read select (``qd_read_select``) held for the read's data
     - from the decode ``qd_read_select == m``, at the edge of each read
     - the gate of 64 bits of macro m's read data ahead of the OR that
       joins the eight macros at the broadcast source
   * - ``u_tile*/g_lane[l].u_lane_select/source_a_0`` and ``source_b_0``,
       one set per lane, 16 per tile
     - operand-source decode of the tile's select registers, which take
       ``in_*_next`` one edge earlier
     - from the decode, at the edge of the tile's input registers
     - the operand multiplexers of lane l (16 bits each)

The tables are read from the RTL. Load counts after routing are not part
of them.

Signals between units
---------------------

Pass control to sequencer, dQ path and tiles:

* ``pass_start`` (pulse), with ``cfg_query_blocks[5:0]``,
  ``cfg_key_blocks[7:0]``, ``cfg_key_base[7:0]`` and ``cfg_scale[31:0]``,
  stable from ``pass_start`` to the end of the pass. The tiles read the
  scale from copies of their own, which change one edge after
  ``cfg_scale``. The scheduler starts at that same edge, and a tile loads
  the scale no earlier than five edges later, at the end of its first issue
  (assertion ``a_scale_copy``).

Sequencer and dQ path to pass control:

* ``seq_done`` (level): every step of the pass issued and the last key
  block's dV and dK passed to the result-out arbiter; cleared by
  ``pass_start``.
* ``merge_idle`` (level): no staged dQ, no merge and no request pending.
* ``acc_last_held`` (level, result-out arbiter): the last beat of a dV or
  dK block is in the arbiter and result-out has not yet taken it. The pass
  ends when ``seq_done`` and ``merge_idle`` are high and this flag is low.
* ``step_done`` (pulse): a step's dQ phase issued its last issue.
* ``grant_error``, ``return_error`` (pulses, dQ path) and
  ``operand_error`` (pulse, loader).

Loader and sequencer:

* ``qbuf_full[1:0]`` (loader): query buffer b holds all five blocks.
* ``kbuf_full[1:0]`` (loader): key half h holds K and V.

  Either flag rises at the edge at which the macro takes the buffer's last
  write, one edge after the loader's last request of it.
* ``qbuf_release`` with ``qbuf_release_index`` (sequencer, pulse): the step
  that used the buffer has issued its last read of it.
* ``kbuf_release`` with ``kbuf_release_index`` (sequencer, pulse): the
  key block that used the half has issued its last read of it.
* ``kv_read_ahead`` and ``ld_read_ahead`` (K/V and L/D feeders,
  registers): a read of those macros reaches them in the next cycle. The
  loader makes no request to those macros in a cycle in which the
  announcement is high, since the request would reach them in the cycle
  of the read. Assertion ``a_read_ahead`` in each feeder checks that every
  read follows its announcement by exactly one cycle.
* ``kv_read`` and ``ld_read`` (sequencer) go only to the memory port
  multiplexers of ``fab_engine``.

The loader fills query buffers 0, 1, 0, ... and key halves 0, 1, 0, ...
from reset, and the sequencer uses them in the same order.

Sequencer and dQ path:

* ``dq_stage_free`` (dQ path): the staged dQ has been merged, so a dQ phase
  may start.
* ``dq_phase_start`` (sequencer, pulse) with ``dq_query_block[5:0]``,
  ``dq_key_index[7:0]`` (local j) and ``dq_key_number[7:0]`` (global J):
  a dQ phase begins. Its tile outputs follow ``TILE_LATENCY`` cycles after
  each issue, tagged ``out_phase`` = dQ.
* ``dq_result_next`` (sequencer): tile 0 presents a dQ result in the next
  cycle. It is decoded from the sequencer's result tags, one stage before
  the stage that the assertion ``a_valid`` compares with the tiles'
  ``out_valid``.
* Tile outputs go to both units. The sequencer takes S, dP, dV and dK
  results, and the dQ path takes dQ results.

Sequencer to the tiles:

* ``tile_in_own_next``, ``tile_in_quad_next``, ``tile_in_half_next``,
  ``tile_in_seg_next[1:0]`` and ``tile_in_row_half_next`` (step scheduler,
  registers) go to every tile's ``in_*_next`` inputs. They are the operand
  selects of the issue in the next cycle, decoded from the scheduler's
  stage-2 slot. The slot pipeline has no stall, so stage 3 holds that slot
  in the next cycle and the issue registers (``tile_in_valid``,
  ``tile_in_phase`` and the rest) take it at the following edge. Assertion
  ``a_selects_lead`` in the scheduler checks in every cycle that the select
  registers equal the decode of stage 3.

Result-out: the sequencer offers a key block's dV and then its dK as a
stream ``acc_out_valid``, ``acc_out_ready``, ``acc_out_data[255:0]``,
``acc_out_kind[1:0]`` and ``acc_out_last``, in the beat order of the
interface. The dQ path's arbiter merges it with the dQ blocks onto
``res_*``.

dQ path
-------

The merge tree adds the eight tiles' dQ partials per lane in the order
((t0 + t1) + (t2 + t3)) + ((t4 + t5) + (t6 + t7)), four lanes of three
adder levels. Every adder takes four stages: a register between the
normalize shift and the rounding, and a second between the operand order and
the alignment shift, since the pair adders' operands leave the tiles late in
the cycle and the quad and final adders' arrive from the pair adders, from
carry registers or from the dQ stage's operand registers some way off. The
quad sums pass one carry register on their way to the final adders, so a
tile result leaves the tree 13 cycles after it enters. The dQ stage adds each staged word to the running dQ on the
tree's four final adders, which are idle during every merge because tree
results arrive only while the stage fills. A registered mode switches the
final adders between the tree and the merge. The memory schedule page gives
the rules, in its section on the staged dQ.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``merge_select``
     - stage
     - The stage is in its merge state. The tree takes it as the next mode
       only while it holds no result.
   * - ``merge_mode``
     - tree, register
     - The final adders add ``merge_running`` and ``merge_partial``
       instead of the two quad sums.
   * - ``merge_running[127:0]``, ``merge_partial[127:0]``
     - stage, registers
     - Four running-dQ values and four staged values, one half beat.
   * - ``merge_enable``
     - stage
     - The result-out arbiter serves the dQ stream and can take a beat. It
       steps the operand registers and, in merge mode, the final adders.
   * - ``merge_busy``
     - stage
     - A half beat is in the operand registers or the final adders.

The tree follows its results with a valid pipeline (``valid_pipe``) and
clocks its adders through a clock gate only while a result is on its input
or in its first 12 stages. The final adders have a second gate, which also
opens on ``merge_enable`` in merge mode. The clock tree clones these gates
along the spine, so their enable comes from a register of the tree and not
from a tile output pin. Entry 0 of the pipeline is loaded from
``dq_result_next`` and is high in the cycles in which tile 0 presents a dQ
result. The enable register (``tree_enable_q``) is loaded a cycle ahead
from ``dq_result_next`` and entries 0 to 11, so it is high in exactly the
cycles of an enable decoded from tile 0's ``out_valid``. The reset is ORed
in after the register. Assertion ``a_valid_next`` checks entry 0 against
tile 0's ``out_valid`` and ``out_phase``, and ``a_tree_enable`` checks the
enable against the tile's valid and the pipeline. The tree's latency is
unchanged.
