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
come from commit cc3e37e, the implementation figures from the runs named.
No level is signed off: the tile is routed, with markers left from a
bounded detailed routing, and has its GDS, views and a first full sign-off
verdict; the engine is placed and has a first clock tree (see Open).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock at SS with 5% OCV, 27 ps uncertainty, engine placed | 909 ps, within about -45 ps | +10.0 ps worst setup slack, TNS 0, hold +20.2 ps, placement parasitics and ideal clocks; -30.9 ps (TNS -0.25 ns) on global-route parasitics | run engine-6 (`runs/engine_spine.rst`, `runs/engine_routing.rst`) |
| Same, tile | 909 ps | -100.5 ps worst setup slack in sign-off (-88.7 ps, TNS -4.75 ns, in the flow), hold -7.9 ps at FF, extracted parasitics | run tile-6, routed |
| Throughput, 8 x lanes products per cycle | 128 | 128 (steps of exactly 5,120 cycles) | bench `+test=workload` |
| Testbench runs | all pass | 12 of 12 | `signoff run signoff/engine.toml --only design,bench` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | tile 29 of 30 and 20 of 20; engine 29 of 30 and 19 of 20 | `--only mutants` on both levels |
| Coverage of lines and branches | 90% | tile 99.3% and 97.9%; engine 99.1% and 98.4% | `--only coverage` on both levels |
| Lanes per tile | 12 to 24 | 16 | first synthesis, plan page |
| Tile latency, same in every tile and phase | at most 13 cycles | 13 in all 40 tile and phase pairs (commit 12d1db0; the tile's RTL has not changed since but for the adder's unused four-stage option) | `make tile-latency` |
| Tile shape and starting utilization | 1.5:1 at 60% | 137.32 x 91.53 um, 59.5% at placement | run tile-6 |
| Tile signal pins on the spine-facing edge | all | 795 of 795 on the north edge | `make check-targets-tile` |
| Top channels between tiles | at most 12 um | 10.71 to 10.85 um | runs engine-4 to engine-6, floorplan report |
| Scan chains | at most 2,000 flops, one clock each | tile 4 x 1,678 at most; top 8 x 1,876 at most on clk and 1 x 105 on hclk | runs tile-4 and engine-6, chain reports |
| SLVT share | at most 28% | tile 19.3%; engine 19.7% | runs tile-6 and engine-6 |
| Tile cells (size check) | 72,000 logic cells | 53,400 placed, 58,560 with the clock tree and hold buffers | run tile-6 |
| Top cells (size check) | 60,000 logic cells | 71,193 (77,791 with buffers) | `--only size` on the synthesis of commit cc3e37e; open |
| Tile clock tree (the plan's budget, DR-15) | 200 ps inside the tile | 240.8 ps mean insertion, 83.0 ps skew, extracted parasitics | run tile-6, routed |
| Flat insertion delay and skew, top and tiles | 600 ps, 100 ps | not met: register arrivals 580 to 877 ps with the tile pins 240 ps earlier, on tile views of its clock-tree database (620 to 1,413 ps before the own trunk) | runs engine-7 and engine-8, `runs/engine_clock.rst`; open |
| Engine global routing overflow | 0 | 6,578 on the placed engine (was 390,657 before the router's layer range reached M8) | `runs/engine_routing.rst` |
| Static IR drop, tile share | 1% | 0.43% VDD, 0.57% VSS (estimate at TT, activity 0.2, no clock tree) | `make tile-ir` on the tile of run tile-3 |
| Static IR drop, top share | 2% | not analyzed yet | |
| Routing, DRC, LVS, hold after routing | clean | tile: 51 router markers (11 shorts), 6 LVS shorts, DRC deck clean on the 36 of 140 windows it drew, hold -7.9 ps at FF; engine not routed | run tile-6, full `signoff run signoff/tile.toml` |
| Full sign-off, tile | SIGNOFF PASS | SIGNOFF OPEN: 20 checks pass; gatesim, routing, lvs, slack (-100.5 ps setup at SS), clocks and electrical fail, each on `signoff/pending` | run tile-6, `signoff run signoff/tile.toml --record` at commit 112ce4f (`runs/excerpts/tile_6_signoff.txt`) |

Memory timing and power rest on the fakeram macros' typical-only Liberty and
are estimates.

### Closed

- Specification in `doc/`: plan, interface, arithmetic, tile control, top
  level, memory schedule, floorplan, constraints, integration notes, and the
  design review table (DR-1 to DR-15 and the cases of a second reading).
- Murphi models of the semaphore and dQ staging order (`make model`).
- Bit-exact reference model in Python with its tests and vector generator.
- Full-size RTL of every unit, with the memories behind wrappers.
- The engine's self-checking testbench, written from the specification:
  twelve runs, all passing, with the workload at 128 products per cycle.
  Mutants at both levels are over their bars; the survivors are listed under
  Open.
- Coverage runs in CI at both levels.
- Constraints of both levels in both modes; early sign-off of both levels;
  the functional-mode cut of the scan ports rests on a structural proof
  (`make scan-cut-proof`).
- The engine placed on its floorplan within the placement aim: run engine-6
  (RTL cc3e37e, four-stage quad and final adders in the merge tree) at
  +10.0 ps on placement parasitics and -30.9 ps on global-route parasitics.
- Global routing of the engine over the tile rows: the router blocked M7
  over the tiles while M7 was the top of its range; the range now reaches M8
  at zero capacity (`runs/engine_routing.rst`).
- Tile flow to GDS with a database saved at each stage: run tile-6 routed
  with detailed routing bounded to five passes, filled, streamed out, its
  LEF and its slow, typical and fast Liberty written a corner to a session,
  and a first full `signoff run` on it (verdicts under Open).
- Engine flow through placement, and a clock stage that runs end to end
  (own trunk from the southwest port, tiles tapped early by their insertion
  delay, clock gates at their registers, own balancing); the engine's
  finishing stage tried on an earlier database.
- Checks of the project's own: four-state reset simulation
  (`tests/four_state/run.sh`), floorplan and scan targets
  (`scripts/check_targets.tcl`), scan shift through every chain
  (`make scan-shift-tile`, `scan-shift-engine`), tile latency
  (`make tile-latency`), SLVT share and register loads
  (`make cell-checks-tile`, `cell-checks-engine`), stage slack
  (`make stage-slack-tile`) and flat timing (`make flat-timing`). On the
  routed tile: SLVT 19.3% and at most 19 loads a register (pass), stage
  spread 153.2 ps (fails, listed). Flat timing waits for a routed engine.

### Open

- The tile's routing is not clean: detailed routing bounded to five passes
  left 51 markers (run tile-6; the fourth and fifth passes took the count
  from 5,934 to 51, so a bound near ten passes should converge), and the
  routing is densest toward the pin edge, where the placer's padded
  utilization of 80.4% of the core shows (`runs/tile_route.rst`). Its full
  sign-off fails gatesim, routing, lvs, slack, clocks and electrical, each
  in `signoff/pending`; the gate-level runs stop on an engine assertion that
  fires before the first reset when the registers start random or all ones.
  The stage-slack table after routing spreads 153.2 ps against 90 ps.
- The engine's clock tree (run engine-8, `runs/engine_clock.rst`): register
  arrivals 580 to 877 ps with tile pins 240 ps earlier, against 600 ps of
  flat insertion; after repair -389.4 ps setup (the `rst_n` port budget,
  which counts from the mean clock arrival) and -24.7 ps hold at FF. It ran
  on tile views from the tile's clock-tree database, since no routed tile
  existed; no equivalence check has run on its split clock gates.
- The engine's routing, GDS and full sign-off; the hand-off views
  (`make handoff`); flat timing and the 24-load check after routing.
- The top's cell count against the size bar (71,193 against 60,000).
- Mutant survivors judged equivalent at the ports: the tile's `out_acc`
  reset value (a tile port that no engine port shows), and at the engine the
  broadcast-source clock-gate reset term and tile 0's `last[10]` stuck at 1.
- RTL freeze: not declared; the assertions' start before the first reset
  (gate-level runs) and the tile's stage balance call for RTL changes first.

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
| `make model` | Murphi models of the semaphore and staging order (outside CI) |
| `tests/four_state/run.sh` | Four-state reset simulation |
| `signoff run signoff/engine.toml` | Sign-off of the engine (needs a routed database; `-D engine_build=` and `-D tile_views=` point it at other folders) |

Build results go to `build/`, which no commit holds; `make` rebuilds them
from the committed files. `TILE_ROUTE_END_ITER=N` bounds the tile's detailed
routing to passes 0 to N (run tile-6 used 4); left empty, the settings'
bound of 64 holds.
