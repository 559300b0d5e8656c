Tile stage 0: the selects from the ports (run tile-6)
=====================================================

A reading of run tile-6's routed database (``6_2_route.odb`` with its
``6_2_route.spef``, SS Liberty, ``constraints/tile_func.sdc``), timed again
in a session of its own; it matches sign-off (WNS -100.5 ps, TNS -5.43 ns,
164 endpoints). The engine side is read from run engine-10's finished
database with the tile's slow view. Nothing was changed or run beyond these
timing sessions; the gains below are estimates from the reports.

The failing endpoints
---------------------

72 of the 164 are stage 0, from the ports into the lane-select registers
(TNS -2.66 ns; worst per port: ``in_seg[0]`` -100.5 ps, ``in_half`` -75.0,
``in_phase[2]`` -65.4, ``in_seg[1]`` -14.5). The other 92 are stage 1, into
the dot path's ``product_1`` and ``quad_maximum_1`` (-76.1 ps, TNS -2.77 ns).

The worst path: the port, an input buffer (31.8 ps), a hold buffer
(``hold8031``, 90.7 ps), an inverter (30.8 ps), the AND4x1 of
``source_b[14]`` in ``fab_tile.sv`` (123.2 ps, 24.3 fF, 275 ps slew), a
repair buffer (81.6 ps) and 48.3 ps of wire to
``g_lane[8].u_lane_select``: 411.2 ps, against 310.6 ps that the port budget
leaves (909 ps less 500 ps of input delay, 27 ps of uncertainty, 40.9 ps of
setup and 30.5 ps of capture clock after the reference pin). The nets before
the decode are 1 to 4 um; the two after it 58.9 and 57.1 um, since the
control pins stand at the west corner and the 320 lane-select flops spread
over x 5 to 96 um. ``in_seg[0]`` reaches 256 register inputs through 63
cells. The path read -11.8 ps after the tree: routing cost about 90 ps.
The hold buffer sits on the trunk before the fan-out and gives 34.5 ps
against 35.1 ps of hold slack at FF. The constraints page budgets these
inputs as registered at the edge (about 70 ps), which the decode in front
of the registers, since commit 0b17562, no longer is.

The engine drives ``in_seg`` from one register in the step scheduler
(``fab_step_scheduler.sv``), with no logic after it, to all eight tiles
through repeaters; at tile 6 it uses about 431 ps of the 500 ps (``in_half``
451, ``in_valid`` 455), at tiles 0 to 3 about 140 to 210 ps.

Options
-------

.. list-table::
   :header-rows: 1

   * - Option
     - Change
     - Estimate
   * - Selects a cycle early
     - The scheduler registers the same decode from its stage-2 slot (its
       pipeline has no stall, so the value is exact) and drives the select
       fields one cycle ahead of ``in_valid``; the tile takes them into edge
       flops and decodes into the lane selects at the same edge as now.
       About three more ports, the interface's port table says the selects
       lead the issue; latency 13 unchanged
     - port path one buffer and a flop, about +200 ps
   * - Pre-decoded one-hot selects from the engine
     - 16 more ports, both levels' RTL and the tile's pin order
     - +140 to +180 ps; 16 more long top-level nets to each tile
   * - Per-column copies of the scheduler's tile inputs and a smaller input
       budget
     - ``fab_step_scheduler.sv``, ``fab_engine.sv``, the tile's constraints
       and port budget, held by flat timing
     - about 45 ps with today's engine, about 200 ps with the copies
   * - Flow only
     - hold delay moved to the branch that needs it, stronger decode drivers
     - 100 to 150 ps, fragile (routing took 90 ps once)
   * - Retiming with a neighbouring stage
     - not possible: stage 1 is at -76.1 ps, and stage 13's +77 ps cannot
       pass the accumulator's feedback loop
     - none

Stage 1 is a separate miss; the stage-balance figure spans stages 1 to 13
(153.2 ps between stage 13 at +77.0 ps and stage 1 at -76.1 ps), so closing
stage 0 alone does not clear it.
