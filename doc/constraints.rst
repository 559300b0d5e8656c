Timing constraints
==================

The engine and the tile are each timed in two modes. In ``func`` the compute
clock ``clk`` runs at 909 ps and, at the engine, the fabric clock ``hclk``
at 2 ns. In ``shift`` every clock runs at 5 ns. Each mode has its own SDC
file in ``constraints/``, arranged by clock and then by interface:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - Engine (``fab_engine``)
     - ``engine_func.sdc``
     - ``engine_shift.sdc``
   * - Tile (``fab_tile``)
     - ``tile_func.sdc``
     - ``tile_shift.sdc``

Times are in ps and capacitances in fF, the units of the kit's Liberty.

Clocks, uncertainty and variation
---------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk``
     - 909 ps
     - 27 ps
     - 8 ps
   * - ``func``
     - ``hclk`` (engine only)
     - 2,000 ps
     - 27 ps
     - 8 ps
   * - ``shift``
     - ``clk`` and ``hclk``
     - 5,000 ps
     - 27 ps
     - 8 ps

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. On-chip variation is a flat derate of 0.95 early and 1.05
late, on cell and net delays alike. ``clk`` and ``hclk`` are asynchronous.

The engine's memories (``fakeram7_256x256``, ``fakeram7_64x256``,
``fakeram_256x128`` and ``fakeram7_128x64``) have a typical Liberty only.
Their cell delays are therefore derated by 0.90 early and 1.10 late in both
modes, and every figure on a memory path is an estimate.

Test controls
-------------

Functional mode has scan disabled. Its SDC holds ``test_mode`` and
``scan_en`` at 0 by case analysis, so clock gates follow their enables, scan
flops take their data inputs, and the scan enable tree is not timed at
909 ps. Shift mode holds both at 1 and is timed by its own SDC at 5 ns.
Sign-off accepts the case analysis on ``scan_en`` because an inserted enable
must not keep one value in every mode, and ``scan_en`` is 0 in one mode and
1 in the other.

The flows leave both controls free for ``repair_design``, so that the scan
enable tree is buffered. The engine holds them again for setup repair, and
the tile only for its checks and reports, so the tile's setup repair also
sees its scan enable paths at 909 ps.

Scan data in functional mode
----------------------------

The case analysis does not remove paths from the scan inputs. The kit's scan
flops check setup at SI whatever the value at SE, and the tile's timing views
keep their scan arcs for shift mode. A path from an engine ``scan_in`` port
into a tile's ``scan_in`` pin would therefore be timed at 909 ps in functional
mode, and at the engine's placement these paths missed by up to 1,102 ps over
about 600 um of wire.

The engine's functional SDC therefore cuts the setup checks from every
``scan_in`` port and to every ``scan_out`` port. Their hold checks stay, and
shift mode times the same paths at 5 ns. The cut holds because of how the
chains are built, at the engine and inside the tile:

* Every scan flop's SE pin is driven from the ``scan_en`` port through
  buffers and inverters only. The number of inverters gives the SE value at
  which the flop's Liberty ``next_state`` ignores SI, which is 0 for the kit's
  ``SDFH`` flops. At the engine, each tile's ``scan_en`` pin is driven the
  same way and gets 0.
* Every net reached from a ``scan_in`` port through buffers and inverters
  ends only at SI pins of scan flops or, at the engine, at tile ``scan_in``
  pins.
* Every ``scan_out`` port is driven through buffers and inverters only, by a
  flop output or, at the engine, by a tile ``scan_out`` pin.

With ``scan_en`` at 0 no scan input reaches a flop's next state or an output,
and a scan output carries nothing but a flop's state, so the cut hides no
functional path.

This structural proof is what the cut rests on. You run it with ``make
scan-cut-proof``, and ``make signoff`` runs it among the project's own
checks. It runs ``scripts/scan_cut_proof.tcl`` on the tile's
``5_place.odb`` and on the engine's ``5_2_scan_chains.odb``, where the tile
is a macro and the tile's own run covers its inside. The script prints one
line per rule with the pins it traced, lists every violation, and fails on a
violation or on anything it cannot trace, such as a cell that is neither a
buffer nor an inverter by its Liberty function, a missing port or a level
without scan flops. It last passed, with every rule held, on the databases
of runs tile-20 and engine-29 (RTL 049585b), the engine with its 41 scan
ports:

.. list-table::
   :header-rows: 1

   * - Level and database
     - SE pins traced to ``scan_en``
     - ``scan_in`` ports and what they reach
     - ``scan_out`` ports and their drivers
   * - Tile, run tile-20, ``5_place.odb``
     - 6,715, through 239 buffers and no inverter
     - 4, reaching 4 SI pins
     - 4, from 4 flop outputs
   * - Engine, run engine-29, ``5_2_scan_chains.odb``
     - 15,747 and 8 tile ``scan_en`` pins, through 1 buffer and no inverter
     - 41, reaching 9 SI pins and 32 tile ``scan_in`` pins
     - 41, from 9 flop outputs and 32 tile ``scan_out`` pins

The make target reads no database past these two stages, although the
engine's placement repair, the clock tree and routing can add buffers to
these nets.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its
domain (``at_mean_arrival``). Before the clock tree is built this is the
ideal clock edge. Minimum delays are 0 ps throughout.

Engine
~~~~~~

The engine's budgets are the specification's, for the logic outside the
engine.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input max
     - Output max
   * - Operand-in
     - ``opin_*``
     - ``clk``
     - 360 ps
     - 410 ps
   * - Result-out
     - ``res_*``
     - ``clk``
     - 450 ps
     - 410 ps
   * - Running-dQ return
     - ``dqr_*``
     - ``clk``
     - 450 ps
     - 410 ps
   * - Semaphore
     - ``sem_*``
     - ``clk``
     - 450 ps
     - 410 ps
   * - AHB-Lite slave
     - ``h*``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - Reset, test, scan chains 0 to 39
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450 ps
     - 410 ps
   * - Scan chain 40
     - ``scan_in[40]``, ``scan_out[40]``
     - ``hclk``
     - 450 ps
     - 410 ps
   * - Every port in ``shift``
     - all
     - own clock
     - 1,500 ps
     - 1,500 ps

Every input is driven by a BUFx4_ASAP7_75t_L, clocks included, and every
output drives 10 fF.

Tile
~~~~

The tile's budgets are set from the engine's structure. Every tile input is
driven by a register of the top level (a broadcast column copy or one of the
tile's own feeders in the spine) over at most about 100 um of wire, and every
tile output goes to a register in the spine. The top level balances its
registers to the tile's internal flops, not to the tile's clock pin, so both
ends of a boundary path are clocked at the same mean edge. The tile registers
every input and output at its edge, so its own share of a boundary path is
one buffer, a short wire and a flop. This holds for the operand selects too.
The top sends them one cycle ahead of their issue (``in_*_next``), and the
decode that fans them out to the lane select registers of all 16 lanes runs
from the tile's edge flops, in a cycle of its own.

The estimate below is taken from the kit's Liberty at the slow corner (LVT),
with 100 um of wire at the platform's 32 ohm/um and 0.17 fF/um (3.2 kohm and
17 fF, an Elmore delay of about 27 ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Top level
     - Tile
   * - Input
     - 49 ps clock to output, 51 ps BUFx4 into 17 fF, 27 ps wire and the
       5% late derate, 133 ps in all
     - about 25 ps port buffer, the wire and 38 ps SDFHx1 setup, about
       70 ps in all
   * - Output
     - 27 ps wire, about 40 ps buffer, 38 ps setup and the 5% late derate,
       110 ps in all
     - about 50 ps SDFHx1 clock to output and about 40 ps port buffer into
       10 fF, about 95 ps in all

Skew between a top register and the tile flops at the other end comes out
of the top level's share. With 50 ps of it, the top level needs about
185 ps on inputs and 160 ps on outputs. The tile therefore gives the top
level 500 ps on every input and 450 ps on every output. That leaves the
tile 382 ps and 432 ps after the 27 ps uncertainty, four to five times its
estimate, and the top level two and a half to three times its own, which is
where the broadcast to the far tiles needs room.

The minimum delays of 0 ps require the top level's fastest path into a tile
(about 26 ps at the fast corner) to exceed the tile's hold time and
uncertainty, and to exceed any early skew of the top register against the
tile flops. The flat timing across the levels checks that.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input max
     - Output max
   * - ``func``
     - ``in_*``, ``rst_n``, ``bcast_data``, ``own_data``, ``preload``,
       ``row_value``, ``scale``, ``sc_*``, ``kb_*``, ``test_mode``,
       ``scan_en``, ``scan_in``
     - 500 ps
     -
   * - ``func``
     - ``out_*``, ``scan_out``
     -
     - 450 ps
   * - ``shift``
     - every port
     - 2,500 ps
     - 2,500 ps

In ``shift`` the tile's scan ports are reached from the engine's west-edge
scan ports over up to about 600 um of top-level wiring, which with the
engine's own 1,500 ps stays well inside 2,500 ps. Drivers and loads are the
engine's: BUFx4_ASAP7_75t_L on every input and 10 fF on every output, which
stands for about 55 um of wire and a register input in the spine.

The engine reads the tile through three timing views, ``fab_tile_slow.lib``,
``fab_tile_typ.lib`` and ``fab_tile_fast.lib``, at SS, TT and FF. Each is
written from the placed tile in an OpenROAD session with only its own corner
loaded, so that the fast view keeps the fast clock-to-output. They are
written from ``tile_func.sdc`` without its ``set_driving_cell``, because the
model would count the driver into every arc, and with the test controls
free, so that they keep the scan arcs.

Tile outline and pins
---------------------

The outline is sized in the floorplan stage from the synthesized netlist,
with every flop counted as its scan flop (SDFHx1 in place of DFFHQNx1), to
60% starting utilization in a 1.5:1 rectangle. The core is inset 0.54 um on
every side. At 16 lanes synthesis gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, of which flops and clock gates
     - 52,797, 6,709 and 179
   * - Cell area, with the scan flops
     - 6,898 um2, 7,387 um2
   * - Die
     - 137.32 x 91.53 um
   * - Core
     - 12,323 um2, 335 rows
   * - Starting utilization
     - 59.9%

This is larger than the plan's estimate of 97 x 65 um, so the engine's
floorplan must grow to match. The cell count is over twice the planned
24,000.

All 795 signal pins are on the north edge, which faces the spine in the
south tile row; the north row places the tile mirrored about its x axis,
so the pins face the spine there too and keep their x order. The pins
alternate between M3 and M5 on their tracks, in this order from west to
east: ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, the issue
controls ``in_*``, the buffer writes ``sc_*`` and ``kb_*``, lanes 0 to 7
(each lane's 16 bits of ``bcast_data`` and then of ``own_data``), ``clk``,
lanes 8 to 15, ``scale``, ``row_value``, ``preload``, the results ``out_*``
and ``scan_out``. A lane's two operands thus enter side by side above its
multiplier, and each bus leaves the tile in bit order, so the spine's
feeder registers for a bus stand in one straight row.

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um),
each pair at a 2.7 um pitch. The M6 straps are the tile's power pins. M5
pins avoid the M5 straps.

Exceptions
----------

Each exception stands in the SDC with its reason directly above it.

.. list-table::
   :header-rows: 1

   * - Files
     - Exception
     - Reason
   * - all ``func``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - Functional mode has scan disabled, so clock gates follow their
       enables and scan flops take their data inputs. Shift mode is timed
       by its own SDC at 5 ns.
   * - all ``shift``
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - Scan test opens every clock gate and shift selects the scan inputs.
   * - engine ``func``
     - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
     - Scan data is used only in shift mode, which times it at 5 ns. The
       structure that makes the cut safe is given under Scan data in
       functional mode.
   * - engine
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       between ``clk`` and ``hclk``, both ways
     - The domains are asynchronous. Every crossing goes through a two-flop
       synchronizer or a held four-phase handshake, so there is no hold
       relation, and the bound of one compute period (909 ps, 5,000 ps in
       shift) keeps the bits of a held word together.
   * - engine
     - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n``
       (909 ps) and ``hresetn`` (2,000 ps)
     - Each raw reset reaches its own domain's two-flop reset
       synchronizer, which samples it on its clock for assertion and
       release alike. ``hresetn`` also clears two flops of the register
       block directly on ``hclk``, the address-phase valid flag and the
       second ERROR cycle, which may take a change one edge late, as the
       engine interface allows. The raw reset is asynchronous to the clock,
       so its paths have no setup or hold relation to it, and the bound
       keeps it within one period of that clock (5,000 ps in shift). The
       bound counts the clock latency at both ends, since the port's input
       delay counts from the mean register clock arrival. Without the
       capture latency it would pass only while that arrival stayed under
       about 420 ps.

The tile has one clock and needs no other exception.

Checks in the flow
------------------

Every stage that reads an SDC fails when a query in it (``get_ports``,
``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``,
``get_lib_cells``) matches nothing, and when ``check_setup`` reports an
unconstrained endpoint, an unclocked register, a missing port delay, a loop
or a clock fault. The same stages fail on a supply pin without a supply
net, the placement stage on an illegal cell or macro position.
