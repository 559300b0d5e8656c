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
come from commit cc3e37e and the bench and gate-level figures from 97e789c,
whose RTL differs only in when the assertions start; the implementation
figures come from the runs named. No level is signed off: the tile is
routed with markers left from a bounded detailed routing and has its GDS,
views and a full sign-off verdict; the engine is routed with one bounded pass of detailed routing and has its GDS; its full sign-off run had not ended when this stop landed (see Open).

**RTL freeze: commit 97e789c.** Later RTL changes need a reason from a
report, a review or a failing test. Two reports already give one (see
Open): the tile's stage balance and the enables of the merge tree's clock
gates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock at SS with 5% OCV, 27 ps uncertainty, engine placed | 909 ps, within about -45 ps | +11.4 ps worst setup slack, TNS 0, hold +20.3 ps, placement parasitics and ideal clocks; -69.8 ps (TNS -0.33 ns) on the stage's global-route parasitics | run engine-9 (RTL 97e789c) |
| Same, engine after its clock tree and routing | 909 ps | after the tree -344.4 ps (TNS -36.4 ns) at SS and -25.3 ps hold at FF, placement parasitics; routed: -525.1 ps setup (TNS -103.0 ns) and -193.4 ps hold at SS, -201.2 ps hold (TNS -31.0 ns) at FF, extracted parasitics, with 163,709 router markers | runs engine-10 (`runs/engine_clock.rst`) |
| Same, tile | 909 ps | -100.5 ps worst setup slack in sign-off (-88.7 ps, TNS -4.75 ns, in the flow), hold -7.9 ps at FF, extracted parasitics | run tile-6, routed |
| Throughput, 8 x lanes products per cycle | 128 | 128 (steps of exactly 5,120 cycles) | bench `+test=workload` |
| Testbench runs | all pass | 12 of 12 (commit 97e789c) | `signoff run signoff/engine.toml --only design,bench` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | tile 29 of 30 and 20 of 20; engine 29 of 30 and 19 of 20 | `--only mutants` on both levels |
| Coverage of lines and branches | 90% | tile 99.3% and 97.9%; engine 99.1% and 98.4% | `--only coverage` on both levels |
| Lanes per tile | 12 to 24 | 16 | first synthesis, plan page |
| Tile latency, same in every tile and phase | at most 13 cycles | 13 in all 40 tile and phase pairs (commit 12d1db0; the tile's RTL has not changed since but for the adder's unused four-stage option) | `make tile-latency` |
| Tile shape and starting utilization | 1.5:1 at 60% | 137.32 x 91.53 um, 59.5% at placement | run tile-6 |
| Tile signal pins on the spine-facing edge | all | 795 of 795 on the north edge | `make check-targets-tile` |
| Top channels between tiles | at most 12 um | 10.71 to 10.85 um | runs engine-4 to engine-6, floorplan report |
| Scan chains | at most 2,000 flops, one clock each | tile 4 x 1,678 at most; top 8 x 1,876 at most on clk and 1 x 105 on hclk | runs tile-4 and engine-9, chain reports |
| SLVT share | at most 28% | tile 19.3%; engine 20.1% after its clock tree | runs tile-6 and engine-10 |
| Tile cells (size check) | 72,000 logic cells | 53,400 placed, 58,560 with the clock tree and hold buffers | run tile-6 |
| Top cells (size check) | 60,000 logic cells | 70,860 | full `signoff run` on the synthesis of commit 97e789c; open |
| Tile clock tree (the plan's budget, DR-15) | 200 ps inside the tile | 240.8 ps mean insertion, 83.0 ps skew, extracted parasitics | run tile-6, routed |
| Flat insertion delay and skew, top and tiles | 600 ps, 100 ps | not measured: `make flat-timing` ran on the routed levels and failed before timing (2,593 partially annotated drivers); after the tree on placement parasitics the top's flops and memories reach 627 to 660 ps and the tile pins 393 to 411 ps, so the tile flops (190.7 to 280.5 ps inside) reach about 692 ps | run engine-10, `runs/engine_clock.rst`; open |
| Engine global routing overflow | 0 | 39,592 after the clock tree and its 18,208 hold buffers (7,697 at placement) | run engine-10, `runs/engine_routing.rst`; open |
| Static IR drop, tile share | 1% | 0.43% VDD, 0.57% VSS (estimate at TT, activity 0.2, no clock tree) | `make tile-ir` on the tile of run tile-3 |
| Static IR drop, top share | 2% | not analyzed yet | |
| Routing, DRC, LVS, hold after routing | clean | tile: 51 router markers (11 shorts), 6 LVS shorts, DRC deck clean on the 36 of 140 windows it drew, hold -7.9 ps at FF; engine: 163,709 router markers after detailed routing bounded to one pass, over 39,592 of global-routing overflow | run tile-6, full `signoff run signoff/tile.toml`; run engine-10 |
| Full sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN: 20 checks pass; routing, lvs, slack (-100.5 ps setup at SS), clocks and electrical fail, each on `signoff/pending`; gatesim, open in that run, passes since 97e789c (24 of 24 runs, `--only gatesim`) | run tile-6, `signoff run signoff/tile.toml --record` at commit 112ce4f (`runs/excerpts/tile_6_signoff.txt`) |
| Full sign-off, engine | SIGNOFF PASS | no verdict yet: the full run (started 00:19) had reached lock, design, bench, coverage, placement, mutants and grid (pass) and size (open, 70,860 cells) and was still in its DRC windows when this stop landed; routing, LVS, timing and the rest have no verdict (a timing-only run started beside it had not reported either) | run engine-10 (`runs/excerpts/engine_10_signoff.txt`); open |

Memory timing and power rest on the fakeram macros' typical-only Liberty and
are estimates.

### Closed

- Specification in `doc/`: plan, interface, arithmetic, tile control, top
  level, memory schedule, floorplan, constraints, integration notes, and the
  design review table (DR-1 to DR-15 and the cases of a second reading).
- Murphi models of the semaphore and dQ staging order (`make model`).
- Bit-exact reference model in Python with its tests and vector generator.
- Full-size RTL of every unit, with the memories behind wrappers; RTL
  freeze at commit 97e789c.
- The engine's self-checking testbench, written from the specification:
  twelve runs, all passing, with the workload at 128 products per cycle.
  Mutants at both levels are over their bars; the survivors are listed under
  Open. Gate-level runs pass on the tile (24 of 24, on its synthesis and
  final netlists) since the assertions wait for a reset to reach their unit.
- Coverage runs in CI at both levels.
- Constraints of both levels in both modes; early sign-off of both levels;
  the functional-mode cut of the scan ports rests on a structural proof
  (`make scan-cut-proof`).
- The engine placed on its floorplan within the placement aim: run engine-9
  (RTL 97e789c) at +11.4 ps on placement parasitics.
- Both levels to GDS from committed scripts: the tile (run tile-6, routed
  with detailed routing bounded to five passes, with a full `signoff run`
  verdict) and the engine (run engine-10: own clock tree, global routing,
  detailed routing bounded to one pass, fill and a GDS with the tile's GDS
  in it). Neither is clean; the misses are in `signoff/pending` and under
  Open.
- Checks of the project's own on the routed levels: SLVT share and
  register loads (tile 19.3% and 19 loads at most; engine 20.1% and 12
  loads at most: pass), floorplan targets on the finished engine (die,
  tile rows and orientation, pins facing the spine, channels 10.71 to
  10.85 um: pass), stage slack (tile: fails, listed) and flat timing (ran
  and failed before timing: the engine's clock stage names nets after the
  buffers that drive them, which its SPEF cannot tell apart when read
  back: listed). The four-state
  reset simulation and the tile latency check run in CI; the scan shift
  through every chain and the scan-cut proof ran on the stitched and placed
  databases of earlier runs.

### Open

- The engine's timing after routing (run engine-10, extracted parasitics):
  setup -525.1 ps (TNS -103.0 ns) at SS and hold -201.2 ps at FF. Its
  worst paths after the tree are the merge tree's clock-gate enables, which
  take `u_tile0`'s output valid straight into the gates of 34 copies along
  700 um of spine (-344 ps): taking the enable from a register a cycle
  ahead is the RTL change that this report calls for. Tile outputs into
  the first stage of the pair adders follow (-159 ps). Hold needed 18,208
  buffers at the tree, where neighbouring flops of scan chains and feeder
  shift registers sit on different clock nodes (up to 87 ps apart at FF).
- The engine's full `signoff run` verdict: the run on engine-10 passed
  lock, design, bench, coverage, placement, mutants and grid and left size
  open, but had not ended (DRC windows) when this stop landed, so routing,
  LVS, DRC, gate-level, equivalence, timing and the other checks have no
  verdict at the engine yet.
- The engine's routing: global routing overflow 39,592 after the tree
  (7,697 at placement), and detailed routing bounded to one pass left
  163,709 markers (`runs/engine_routing.rst`). No repair ran on global-route
  parasitics (none made progress in eight minutes).
- Flat insertion delay: the tile flops reach about 692 ps against 600 ps
  after the tree (`runs/engine_clock.rst`); `make flat-timing` could not measure it, since 2,593 drivers of the routed engine are only partly annotated from its SPEF: the clock stage names nets after the buffers that drive them (`clkdelay_1995` is both), and SPEF's `instance:pin` and `net:node` forms cannot tell them apart.
- The tile's routing is not clean (51 markers, 6 LVS shorts, run tile-6),
  and its sign-off fails slack, clocks and electrical. An ECO stage on the
  routed tile (`make tile-eco`: port-register clock tap, slew, setup and
  hold repair, routing again) ran once (tile-7) and was stopped in the
  router's third pass at 2,634 markers to give the machine to the engine;
  it is not yet in the chain to `tile-final` (`runs/tile_route.rst`).
- The tile's stage-slack table spreads 153.2 ps against 90 ps (stage 0,
  `in_seg` into the lane selects, -100.5 ps): an RTL change (decode a cycle
  earlier) or a new port budget.
- The top's cell count against the size bar (70,860 in sign-off's count at 97e789c, against 60,000).
- The engine's views for integration (`make engine-views`, LEF and a
  Liberty a corner to a session) are written but have not run; `make
  handoff` needs them.
- No equivalence check has run on the clock gates that the engine's tree
  stage splits and resizes.
- Mutant survivors judged equivalent at the ports: the tile's `out_acc`
  reset value (a tile port that no engine port shows), and at the engine the
  broadcast-source clock-gate reset term and tile 0's `last[10]` stuck at 1.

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
| `make engine-views` | The engine's LEF and Liberty a corner to a session, from its finished database |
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
engine's other stages.
