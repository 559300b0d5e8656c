Floorplan and scan target checks
================================

``scripts/check_targets.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets of the specification and the
plan. It runs in OpenROAD and reads the database, the level's settings
(``flow/tile/settings.tcl`` or ``flow/engine/settings.tcl``), the level's
other flow scripts for their routing layers and the floorplan report
``reports/2_floorplan.txt`` next to the database. It prints one line per
check with PASS or FAIL and its figure, and exits 1 if any check fails.

You run it through make::

    make check-targets-tile
    make check-targets-engine

``check-targets-tile`` builds the tile through scan stitching if needed and
checks ``build/tile/5_2_scan_chains.odb``, the stitched database after
global placement. ``check-targets-engine`` runs no flow. It checks the
latest engine stage that exists among ``5_place.odb``,
``5_2_scan_chains.odb``, ``4_scan.odb`` and ``2_floorplan.odb`` in
``build/engine/`` and prints which one it used. On a database from before
scan stitching the chain checks fail, because there are no chains to trace.

A check that cannot run fails with the reason: a missing report or setting,
a line that does not parse, a chain that cannot be traced, or no objects
where some are expected.

Tile checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Target
   * - Settings against the targets
     - ``aspect_ratio`` is 1.5, ``target_utilization`` 0.60, ``scan_chains``
       4, ``scan_chain_limit`` at most 2,000 and every pin layer at most M6
     - specification, Targets (tile); plan, Scan
   * - Aspect ratio
     - die width over height is 1.5 within 1%
     - specification, Targets (tile)
   * - Starting utilization
     - the floorplan report's cell area (scan flops counted at their scan
       size) over the database's core area is 60% within 2 points, the
       report's die is this database's die and its figure agrees with the
       recomputed one
     - specification, Targets (tile)
   * - Pins on the north edge
     - every signal pin touches the north edge, which is the long edge
     - specification, Targets (tile); plan, Floorplan
   * - Pin layers
     - every signal pin is on a layer of ``pin_layers`` and at most M6
     - plan, Floorplan
   * - Routing layer setting
     - the settings hold a ``*routing_layer*`` variable, a tile script calls
       ``set_routing_layers``, or the database holds a limit, and none
       is above M6
     - specification, Targets (tile)
   * - Shapes on M1-M6
     - every pin, power and wire shape is at most M6
     - specification, Targets (tile)

Engine checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Target
   * - Settings against the targets
     - ``tile_channel`` at most 12 um, ``scan_chain_limit`` at most 2,000,
       eight ``clk`` chains and one ``hclk`` chain, pin layers at most M7
     - specification, Targets (top); plan, Scan
   * - Die and core
     - die and core match the floorplan report, the core is inset by
       ``die_margin`` on every side and every macro is inside the core
     - Engine floorplan, Outline
   * - Tile orientation and placement
     - ``u_tile0`` to ``u_tile7`` exist, even tiles are in R0 on row 0 and odd
       tiles in MX on row 1, tile t is in column t/2 within 0.1 um of the
       column pitch (the floorplan snaps each tile's pins to the tracks), and
       the spine is at least ``spine_height``
     - Engine floorplan, Tiles; plan, Floorplan
   * - Tile pin edges face the spine
     - every signal pin of a tile touches the tile edge on the spine
     - specification, Targets (tile)
   * - Channels between tiles
     - all six channels between neighbouring tiles of a row are wider than 0
       and at most 12 um
     - specification, Targets (top)
   * - Channel keep-outs
     - a hard placement blockage covers each channel, and no row and no
       standard cell is inside it
     - Engine floorplan, Tiles
   * - Macro halos
     - no row comes within ``macro_halo`` (1.08 um) of a tile or memory
     - Engine floorplan, Memories
   * - Memory orientation
     - all 25 memories are present, with the orientation and pin side of the
       table in Engine floorplan, Memories
     - Engine floorplan, Memories
   * - Pins by edge
     - ``opin_*`` and ``res_*`` are on the south edge with result-out west of
       operand-in; ``clk``, test and scan, ``dqr_*`` and ``sem_*``, and
       ``hclk``, ``hresetn`` and ``h*`` are on the west edge in that order
       going north; ``clk`` is within 5 um of the southwest corner; no port
       is left out of a group
     - specification, Targets (top) and Clock; Engine floorplan, Pins
   * - Pin layers
     - west pins on ``pin_layers_horizontal``, south pins on
       ``pin_layers_vertical``, ``clk`` on ``clock_pin_layer``, all at most M7
     - Engine floorplan, Pins
   * - Routing layer setting
     - the routing layer limit in the settings, the engine scripts'
       ``set_routing_layers`` calls or the database is at most M7
     - specification, Targets (top)
   * - M8-M9 power only
     - no signal shape (pin, wire or route guide) is above M7, and the power
       grid has shapes on M8 and M9
     - specification, Targets (top)
   * - Tile chains to engine ports
     - ``scan_in[4t+k]`` reaches ``u_tile<t>/scan_in[k]`` and
       ``u_tile<t>/scan_out[k]`` reaches ``scan_out[4t+k]`` through buffers
     - plan, Scan

Scan chain checks
-----------------

These run at both levels. Each chain is traced from ``scan_in[i]``
through buffers and inverters to one ``SI`` pin, then from that flop's
output to the next, until it reaches ``scan_out[i]``. The tile's chains
are 0 to 3 and the top's are 32 to 39.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Target
   * - Chain count
     - every chain of the level is traced from its input to its output
     - plan, Scan
   * - Chain length
     - no chain holds more than 2,000 flops (or the settings' lower limit)
     - specification, Targets (scan chains)
   * - Chain clocks
     - every flop of a chain is clocked from one port, traced through
       buffers, inverters and clock gates, and at the engine eight chains
       are on ``clk`` and one on ``hclk``
     - plan, Scan
   * - Chain ends
     - neither end of a chain is a flop whose name matches the settings'
       ``scan_exclude`` patterns, which name the synchronizers
     - plan, Scan
   * - Coverage
     - every flop other than a clock gate is on a chain, except the
       synchronizer flops, and no synchronizer flop is on a chain
     - plan, Scan

The environment variable ``CHECK_CHAIN_LIMIT`` lowers the length limit,
never raises it. ``CHECK_REPORT_DIR`` and ``CHECK_FLOW_DIR`` point the
script at another report folder and another copy of the level's flow
scripts.

Current results
---------------

On ``build/tile/5_2_scan_chains.odb`` eleven of twelve checks pass (die
137.322 x 91.530 um at 1.5003:1, 59.9% starting utilization, 795 pins on
the north edge on M3 and M5, four chains of 1,675 to 1,678 flops on
``clk``). The routing layer check fails, because the tile flow sets no
routing layer limit yet and the tile has not been routed.

On ``build/engine/5_place.odb`` and ``5_2_scan_chains.odb`` all eighteen
checks pass (channels 10.818 um, 25 memories as the table gives them, 483
west and 523 south ports, routing limit M7 from the place stage, chains of
1,394 to 1,397 flops on ``clk`` and 105 on ``hclk``, 36 synchronizer
flops off the chains). On ``4_scan.odb`` and ``2_floorplan.odb`` the five
chain checks fail because the chains are not yet stitched, and on
``2_floorplan.odb`` the M8-M9 check fails too, because the power grid is
not yet built.

Every check was seen to fail once on a bad input: scratch copies of the
databases with a pin moved off its edge or onto M7, a tile rotated into R0
or moved by 2 um, a memory in R0, a channel blockage removed, a row inside a
macro halo, a signal wire on M8, the die widened, a tile chain cut from its
port, a chain broken, a flop reclocked, a chain end renamed as a
synchronizer stage and an extra flop off the chains; a copy of the
floorplan report with a higher cell area; copies of the flow scripts with a
13 um channel, a 0.55 utilization and routing up to M7 at the tile or M8
at the engine; and a chain limit lowered to 1,000.

SLVT share and register loads
-----------------------------

``scripts/cell_checks.tcl`` reads a routed database and checks two limits
of the specification: SLVT cells are at most 28% of the standard cells
(taps, filler and macros left out), and no register output drives more than
24 loads, counting every input pin and port on its net, tile output pins
included. It prints one line per check and exits 1 on a miss, a missing
database or a database without cells or registers. You run it on the final
database of each level::

    make cell-checks-tile
    make cell-checks-engine

On the tile's clock-tree database it passes (17.9% SLVT, at most 15 loads).
It fails on the tile's floorplan database (35.7% SLVT, before placement's
recovery) and on a scratch copy of the clock-tree database with 30 buffer
inputs moved onto one flop's output (32 loads).

Flat timing
-----------

``scripts/flat_timing.tcl`` times the engine with the eight tiles
flattened in, so that paths and the clock are seen through the tile's own
cells instead of its Liberty view. It runs in OpenSTA (``sta``), one corner
in each process, and reads:

* the engine's netlist, in which each tile is an instance of ``fab_tile``,
  and the tile's routed netlist, which supplies that module; no Liberty view
  of the tile is loaded;
* the engine's SPEF at the top and the tile's SPEF into each of ``u_tile0``
  to ``u_tile7`` with ``read_spef -path``;
* the kit's Liberty of one corner, SS for setup or FF for hold, never both,
  and the memories' typical Liberty, which the SDC derates by 10% each way;
* ``constraints/engine_func.sdc``, with every clock propagated. The tile's
  SDC is not read, because the top's ``clk`` reaches the tile flops through
  the tile's clock port.

.. list-table::
   :header-rows: 1

   * - Report section
     - Contents
   * - Slack by path group
     - worst slack, TNS and failing endpoints of each path group: setup at
       the slow corner, hold at the fast corner
   * - Tile boundary
     - worst slack of each tile on paths through its input pins (top
       register to tile flop) and through its output pins (tile flop to top
       register), and the three worst paths of each direction in full
   * - Clock
     - late arrival from the clock port at every edge-triggered register
       clock pin and every memory clock pin, by group (top registers, each
       tile's flops, memories), with the insertion delay (the latest
       arrival) and the skew (latest minus earliest) of each clock

The run fails when a clock misses a limit of the specification (Targets,
Clock): 600 ps of insertion delay and 100 ps of skew. ``clk`` and ``hclk``
are both held to them, at the corner being run. The arrivals include the
SDC's 5% late derate. Clock gates are latches in the kit's Liberty and are
not counted as sinks. Slack is reported but does not fail the run.

It also fails when it cannot run: a missing input or setting, any warning
while linking (an unknown cell, or a tile port that the tile netlist does
not have), tiles other than ``u_tile0`` to ``u_tile7`` linked from the
netlist, a level without cells, an error while reading SPEF, more than 10
drivers that have loads but no parasitics, more than 10 partially annotated
drivers, no clock, other than 25 memory clock pins, or a register or memory
clock pin that no clock reaches. Drivers without loads, such as the clock
tree's dummy loads and unused outputs, are counted but do not fail it.

You run both corners with::

    make flat-timing

It runs the slow corner, then the fast corner even when the slow one
failed, and fails if either did. ``flat-timing-slow`` and
``flat-timing-fast`` run one corner each, and
``make -j2 flat-timing-slow flat-timing-fast`` runs them side by side, with
about 12 GB for each. Make writes both netlists
into ``build/flat_timing/`` with ``scripts/write_netlist.tcl``, from the
finished engine (``build/engine/6_final.odb``) and the tile's database
before its filler (``build/tile/6_3_eco.odb``, or ``6_2_route.odb`` with
``TILE_FINAL_FROM=route``), and reads the ``.spef`` beside each. It builds
no stage and stops if one of these files is missing. The reports are
``build/flat_timing/slow.txt`` and ``fast.txt``.

For development on placed databases you can run the script directly with
``FLAT_PARASITICS=none``. It then reads no SPEF, every wire is ideal, and
the report says that its figures are not a result::

    env FLAT_CORNER=slow FLAT_PARASITICS=none \
      FLAT_ENGINE_NETLIST=build/flat_timing/dev/fab_engine.v \
      FLAT_TILE_NETLIST=build/flat_timing/dev/fab_tile.v \
      FLAT_REPORT=build/flat_timing/dev/slow.txt \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl

It last ran on the finished engine of run engine-10 with the routed tile
of run tile-6; the README's targets table gives its figures.

The script was seen to fail on each kind of bad input: a missing tile SPEF,
a tile netlist with one port renamed or with an unknown cell, a tile SPEF
with every twentieth net removed (23,672 drivers with loads left without
parasitics), a SPEF estimated from an earlier clock-tree database of the
tile (2,496), and the SDC with a 41st scan chain against the 40-chain
engine netlist (port ``scan_in[40]`` not found). A scratch copy with both
limits raised passed on placed data without SPEF and exited with 0.
