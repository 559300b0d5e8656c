# Portreeve-FAB

Portreeve-FAB is a deterministic fused attention-backward engine for one
compute cluster of a training accelerator. It computes dQ, dK and dV of one
attention head from Q, K, V, dO, the row logsumexp and D, holding a 32-key
block while 64-row query blocks stream past, with every sum in a fixed order
so that reruns are bit-identical. It is hardened in ASAP7 at 1.1 GHz as eight
identical tiles (`fab_tile`, 16 BF16 lanes each) under a top level
(`fab_engine`) with 25 SRAM macros, an ordered dQ merge and an AHB-Lite
register block.

![Engine after placement, run engine-6: cell density over the tiles (large
blocks), the 25 memories and the feeder spine](doc/engine_placed.png)

## Status

Each figure names the run or check that made it (`runs/runs.csv`, with a
record of each run in `runs/`). The testbench, coverage and mutant figures
of the table come from commit 97e789c (the RTL freeze) unless marked; the
implementation figures come from the runs named. Runs engine-10 and tile-6
are the frozen RTL; run engine-11 is the RTL of commit fde0dce. No level is
signed off: the tile is routed with markers left from a bounded detailed
routing and has its GDS, views and a full sign-off verdict; the engine
(run engine-10) is routed with one bounded pass of detailed routing and has
its GDS, its views and sign-off verdicts on every check but routing, lvs,
levels and goals, which did not end, and drc, which could not run
(see Open). Each run's commit is in `runs/runs.csv`; this page's figures
stand at commit 591e116 and the records after it, and CI passed on a
clean clone of 591e116 (22.6 minutes); later commits change only records,
documents and `signoff/pending`.

**RTL freeze: commit 97e789c.** Later RTL changes need a reason from a
report, a review or a failing test. One change since: commit fde0dce takes
the merge tree's clock-gate enable from a register (the clock-tree report of
run engine-10, whose worst path it was, and flat timing's worst path,
-384.4 ps); its bench, coverage, mutant and four-state runs pass. The tile's
stage balance still calls for one (see Open).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock at SS with 5% OCV, 27 ps uncertainty, engine placed | 909 ps, within about -45 ps | +11.4 ps worst setup slack, TNS 0, hold +20.3 ps, placement parasitics and ideal clocks (run engine-11 at fde0dce: -0.0 ps) | run engine-9 (RTL 97e789c) |
| Same, engine after its clock tree and routing | 909 ps | engine-10 routed: -525.1 ps setup (TNS -103.0 ns) at SS, -201.2 ps hold at FF in the flow, extracted, 163,709 router markers; flat with the tiles -384.4 ps setup and -187.8 ps hold; engine-11 after the tree -309.5 ps (TNS -23.9 ns) and hold +8.1 ps, on global-route parasitics -399.4 ps and -40.9 ps | runs engine-10 and engine-11 (`runs/engine_routing.rst`, `runs/engine_clock.rst`) |
| Same, tile | 909 ps | -100.5 ps worst setup slack in sign-off (-88.7 ps, TNS -4.75 ns, in the flow), hold -7.9 ps at FF, extracted parasitics | run tile-6, routed |
| Throughput, 8 x lanes products per cycle | 128 | 128 (steps of exactly 5,120 cycles) | bench `+test=workload` |
| Testbench runs | all pass | 16 of 16 bench items (commit 97e789c and again at fde0dce) | `signoff run signoff/engine.toml`, bench check |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | tile 29 of 30 and 20 of 20; engine 29 of 30 and 19 of 20 (97e789c and fde0dce) | mutants check on both levels |
| Coverage of lines and branches | 90% | tile 99.3% and 97.9%; engine 99.1% and 98.4% | coverage check on both levels |
| Lanes per tile | 12 to 24 | 16 | first synthesis, plan page |
| Tile latency, same in every tile and phase | at most 13 cycles | 13 in all 40 tile and phase pairs | `make tile-latency` (in CI) |
| Tile shape and starting utilization | 1.5:1 at 60% | 137.32 x 91.53 um, 59.5% at placement | run tile-6 |
| Tile signal pins on the spine-facing edge | all | 795 of 795 on the north edge | `make check-targets-tile` |
| Top channels between tiles | at most 12 um | 10.71 to 10.85 um | runs engine-4 to engine-10, floorplan report |
| Scan chains | at most 2,000 flops, one clock each | tile 4 x 1,678 at most; top 8 x 1,876 at most on clk and 1 x 105 on hclk | runs tile-4 and engine-9, chain reports |
| SLVT share | at most 28% | tile 19.3%; engine 20.1% routed (engine-11 21.2% after its tree) | runs tile-6, engine-10 and engine-11 |
| Tile cells (size check) | 72,000 logic cells | 53,400 placed, 58,560 with the clock tree and hold buffers | run tile-6 |
| Top cells (size check) | 60,000 logic cells | 70,860 | size check on the synthesis of commit 97e789c; open |
| Tile clock tree (the plan's budget, DR-15) | 200 ps inside the tile | 240.8 ps mean insertion, 83.0 ps skew, extracted parasitics | run tile-6, routed |
| Flat insertion delay and skew, top and tiles | 600 ps, 100 ps | 898.6 ps and 320.7 ps at SS (top registers 578.0 to 898.6 ps, tile flops 620.0 to 733.5 ps); 717.5 ps and 314.3 ps at FF | `make flat-timing` on run engine-10 with tile-6 (`runs/engine_routing.rst`); open |
| Engine global routing overflow | 0 | engine-10 39,592; engine-11 6,072 after its tree with M7 at full capacity (35,225 with every layer cut by 0.25) | runs engine-10 and engine-11; open |
| Static IR drop, tile share | 1% | 0.43% VDD, 0.57% VSS (estimate at TT, activity 0.2, no clock tree) | `make tile-ir` on the tile of run tile-3 |
| Static IR drop, top share | 2% | VSS 2.16% (15.1 mV), VDD 1.69%, static, at the simulated workload's power; open | ir check on run engine-10 |
| Routing, DRC, LVS, hold after routing | clean | tile: 51 router markers (11 shorts), 6 LVS shorts, DRC deck clean on the 36 of 140 windows it drew, hold -7.9 ps at FF; engine: 163,709 router markers after detailed routing bounded to one pass; sign-off's routing and LVS checks did not end (see Open), and its DRC check could not run (the process grew to 42.7 GB on the DRC windows and was killed for memory); hold -187.8 ps at FF | run tile-6, full `signoff run signoff/tile.toml`; run engine-10 |
| Full sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN: 20 checks pass; routing, lvs, slack (-100.5 ps setup at SS), clocks and electrical fail, each on `signoff/pending`; gatesim, open in that run, passes since 97e789c (24 of 24 runs) | run tile-6, `signoff run signoff/tile.toml --record` at commit 112ce4f (`runs/excerpts/tile_6_signoff.txt`) |
| Full sign-off, engine | SIGNOFF PASS | no full run ends on this machine (two were killed for memory in their DRC windows); in `--only` runs on run engine-10: 18 checks pass (lock, design, bench, coverage, equiv, gatesim, rtl, mutants, placement, power, grid, parasitics, corners, constrained, exceptions, sdc, and structure and crossings once their entries were added); size and slack are open; electrical, ir, clocks and macros (the tile LEF in the layout is the early one) fail; drc could not run; routing, lvs, levels and goals have no verdict | run engine-10 (`runs/engine_signoff.rst`); open |

Memory timing and power rest on the fakeram macros' typical-only Liberty and
are estimates.

### Closed

- Specification in `doc/`: plan, interface, arithmetic, tile control, top
  level, memory schedule, floorplan, constraints, integration notes, and the
  design review table (DR-1 to DR-15 and the cases of a second reading).
- Murphi models of the semaphore and dQ staging order (`make model`).
- Bit-exact reference model in Python with its tests and vector generator.
- Full-size RTL of every unit, with the memories behind wrappers; RTL
  freeze at commit 97e789c, and one change since with its reason (commit
  fde0dce, the merge tree's gate enable from a register).
- The engine's self-checking testbench, written from the specification:
  twelve runs, all passing, with the workload at 128 products per cycle.
  Mutants at both levels are over their bars; the survivors are listed under
  Open. Gate-level runs pass at both levels (tile 24 of 24; engine 24 of 24
  on run engine-10's synthesis and final netlists), and the final engine
  netlist is proved equal to its synthesis and matched to the RTL.
- Coverage runs in CI at both levels.
- Constraints of both levels in both modes; early sign-off of both levels;
  the functional-mode cut of the scan ports rests on a structural proof
  (`make scan-cut-proof`); the engine's clock-domain crossings and its
  unused port bits are listed in its sign-off configuration, and its
  crossings and structure checks pass on run engine-10.
- The engine placed on its floorplan within the placement aim: run engine-9
  (RTL 97e789c) at +11.4 ps, run engine-11 (fde0dce) at -0.0 ps on
  placement parasitics.
- Both levels to GDS from committed scripts: the tile (run tile-6, routed
  with detailed routing bounded to five passes, with a full `signoff run`
  verdict) and the engine (run engine-10: own clock tree, global routing,
  detailed routing bounded to one pass, fill, net names made distinct, a GDS
  with the tile's GDS in it, and sign-off verdicts on all checks but
  routing, lvs, levels, goals and drc).
  Neither is clean; the misses are in `signoff/pending` and under Open.
- Views of both levels for integration: LEF and Liberty a corner to a
  session from the finished database, with the SPEF, netlist, GDS and SDC
  gathered by `make handoff` (ran on runs tile-6 and engine-10).
- Checks of the project's own on the routed levels: SLVT share and
  register loads (tile 19.3% and 19 loads at most; engine 20.1% and 12
  loads at most: pass), floorplan targets on the finished engine (die,
  tile rows and orientation, pins facing the spine, channels 10.71 to
  10.85 um: pass), stage slack (tile: fails, listed) and flat timing
  (measured: fails insertion and skew, listed). The four-state reset
  simulation and the tile latency check run in CI; the scan shift through
  every chain and the scan-cut proof ran on the stitched and placed
  databases of earlier runs.

### Open

- The engine's timing. Sign-off on run engine-10 (frozen RTL, one bounded
  pass of detailed routing): setup -396.1 ps at SS (823 endpoints), hold
  -187.8 ps at FF (1,604 endpoints), pulse width -265.4 ps at 137
  merge-tree flops whose clock slews 0.67 ns. Its worst setup path, tile
  0's valid into the merge tree's gate copies, is removed by commit fde0dce:
  run engine-11 (that RTL, the new tree) reads -309.5 ps after its tree,
  with the loader's head-gate enable (-309.5 ps), the enable of
  `g_write[7]`'s gate (-151 ps) and tile outputs into lane 0's pair adders
  (-134 ps) the worst, and -399.4 ps on its global-route parasitics.
- The engine's routing and physical checks (run engine-10): one bounded pass
  of detailed routing left 163,709 markers; sign-off's routing check was
  still in its strips of the die when work stopped, and an LVS run beside it
  was stopped by the memory guard, so neither has a verdict. The DRC check could not run: the sign-off process grew to 42.7 GB on the
  DRC windows of the 683.6 MB GDS and the kernel killed it (this machine
  has 47 GB). Run engine-11's global route has 6,072 overflow with M7 left
  at full capacity (35,225 with it cut like the other layers); its detailed
  routing has not run.
- The engine's layout holds the tile's early abstract, which differs from
  the routed tile's LEF in its implant-layer obstructions (macros check,
  run engine-10): the engine's stages should read the routed tile's LEF
  from the floorplan on.
- Electrical and clocks (run engine-10): slew over 320 ps at 2,081 pins at
  SS (worst 919.5 ps), capacitance over its limit at 3 pins; clock slew up
  to 667.3 ps against 60 ps at TT (1,264 clock pins) and port-register skew
  up to 87.8 ps against 45.5 ps.
- Static IR drop (run engine-10): VSS 2.16% against 2% (VDD 1.69%), at a
  clock leaf buffer of the west strip.
- Flat insertion delay and skew (run engine-10 with tile-6): 898.6 ps and
  320.7 ps at SS against 600 and 100 ps. The tile flops alone spread
  89.8 ps inside the tile, so the flat limit needs the tile's tree tighter
  as well as the top's; run engine-11's tree is tighter (top registers up
  to 687.1 ps, memories 627.9 to 650.0 ps, tile pins 426.3 to 438.3 ps on
  placement parasitics) but is not yet routed or measured flat.
- The tile's routing is not clean (51 markers, 6 LVS shorts, run tile-6),
  and its sign-off fails slack, clocks and electrical. The ECO stage on the
  routed tile (`make tile-eco`) has not finished a run: tile-7 and tile-8
  were stopped to give the machine to the engine (`runs/tile_route.rst`).
- The tile's stage-slack table spreads 153.2 ps against 90 ps (stage 0,
  `in_seg` into the lane selects, -100.5 ps): an RTL change (decode a cycle
  earlier) or a new port budget.
- The top's cell count against the size bar (70,860 in sign-off's count at
  97e789c, against 60,000; engine-11's synthesis has 77,403 cells with
  buffers).
- Mutant survivors judged equivalent at the ports: the tile's `out_acc`
  reset value (a tile port that no engine port shows), and at the engine the
  broadcast-source clock-gate reset term and tile 0's `last[10]` stuck at 1.
- A surviving mutant that a better test would catch: at fde0dce the engine's
  control draw changed, and its survivor is the merge tree's lost
  `valid_pipe` reset. The bench resets the compute side only while the tree
  is empty; a compute reset in the middle of a dQ fill would catch it, and
  the bench has no such case yet.
- `make signoff` and `make handoff` have not run end to end from a clean
  checkout; `make handoff` ran on the builds of runs tile-6 and engine-10.

## Using the repository

The project needs the tools installed on this machine: Verilator, Yosys
with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Icarus Verilog, Python 3 with NumPy
and pytest, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff lock`, design, bench, coverage and mutants of both levels through `signoff`, the tile flow through placement and its early views, the engine's synthesis and floorplan, early sign-off of both levels, and the floorplan and scan target checks |
| `make tile` | Tile flow to GDS and its LEF and Liberty views from the routed tile |
| `make engine` | Engine flow to GDS (stages through placement read the tile's early views from its placed database) |
| `make signoff` | Both levels to GDS, the `signoff` command on each, then every check of the project's own (`own-checks`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make tile-eco` | ECO round on the routed tile (not yet in the chain to `tile-final`) |
| `make engine-views` | The engine's LEF and Liberty a corner to a session, from its finished database and the SPEF its final stage writes |
| `make flat-timing` | Flat timing of the finished engine with the routed tile at SS and FF, with insertion delay and skew across top and tiles |
| `make model` | Murphi models of the semaphore and staging order (outside CI) |
| `tests/four_state/run.sh` | Four-state reset simulation |
| `signoff run signoff/engine.toml` | Sign-off of the engine (needs a routed database; `-D engine_build=` and `-D tile_views=` point it at other folders) |

Build results go to `build/`, which no commit holds; `make` rebuilds them
from the committed files. `TILE_ROUTE_END_ITER=N` and
`ENGINE_ROUTE_END_ITER=N` bound each level's detailed routing to passes 0
to N (run tile-6 used 4, run engine-10 used 0); left empty, the settings'
bound of 64 holds. A stage reruns when its inputs, its command line
(`THREADS` included) or its outputs change: runs tile-6 and engine-10 used
`THREADS=12` for the tile's routing, 14 for the engine's and 8 for the
engine's other stages; run engine-11 used 8 throughout, in its own folder
(`make ENGINE=build/engine11 ...`).

The engine's sign-off needs more memory than this 47 GB machine gives a
full run: its DRC check grew past 42 GB on run engine-10 and the kernel
killed it, and with its routing check running the run's own process held
15 GB, and an LVS run beside it 12 GB before it was stopped (run
engine-10). Run its groups with `--only`, each
with its own `--out`, one heavy check at a time.
