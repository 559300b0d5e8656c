# Portreeve-FAB

Portreeve-FAB is a deterministic fused attention-backward engine for one
compute cluster of a training accelerator. It computes dQ, dK and dV of one
attention head from Q, K, V, dO, the row logsumexp and D, holding a 32-key
block while 64-row query blocks stream past, with every sum in a fixed order
so that reruns are bit-identical. It is hardened in ASAP7 at 1.1 GHz as eight
identical tiles (`fab_tile`, 16 BF16 lanes each) under a top level
(`fab_engine`) with 25 SRAM macros, an ordered dQ merge and an AHB-Lite
register block.

![Engine after placement, run engine-20 (`make engine-picture`): cell density over the tiles (large
blocks), the 25 memories and the feeder spine](doc/engine_placed.png)

![Tile after its ECO, run tile-23 (`make tile-picture`, from the final database): cell density over the
138 x 92 um tile](doc/tile_final.png)

## Status

Each figure names the run or check that made it (`runs/runs.csv`, with a
record of each run in `runs/`). The testbench, coverage and mutant figures
of the table come from commit 97e789c (the RTL freeze) unless marked; the
implementation figures come from the runs named. Runs engine-10 and tile-6
are the frozen RTL; run engine-11 is the RTL of commit fde0dce and run
engine-12 that of 8ba30d6. Run tile-11 is the first layout of the tile
ports of commit 1737518: routed clean, finished from its routed database,
with its views and the first whole tile sign-off run to a verdict (see the
table and Open). Runs engine-14 and engine-15 are the RTL of 4030066 on
that tile, and runs engine-17, engine-18, engine-20 and engine-21 the RTL
of d5145fd (a stage ahead of each reset copy), each through global routing
but engine-17. Engines 14 to 18 read two interim inputs, the placed tile's
abstract in the floorplan and tile views from its clock stage
(`runs/engine_14.rst`); run engine-20 is the first on the routed tile's
abstract and views, and has the L/D memory in the south band between
columns 1 and 2 (commit 3341a3b, `runs/engine_20.rst`). No level is signed
off: the routed tile of run tile-23 (run tile-20's tile after its ECO,
`runs/tile_22.rst`) has its GDS, views and a whole sign-off
verdict with slack and electrical open; the engine of commit 049585b
(run engine-30) is routed to 16 router markers and finished, with verdicts
of 16 sign-off checks and size, slack, electrical and clocks open (see
Open), and its views are written; sign-off's routing and lvs checks
fail on its shorts, and drc has no verdict on any engine. The tile's ECO
(commit 5b01460: repairs on the extracted parasitics, then the tile routed
again from scratch in a stage of its own) made run tile-23 from run
tile-20: no router marker, setup -16.3 ps at SS and hold +6.0 ps at FF in
the flow, and a whole sign-off run with slack (setup -22.8 ps at SS at 7
endpoints, hold met) and electrical (58 slew pins at SS, worst 384 ps)
open (`runs/tile_22.rst`). Runs tile-21 and tile-22 are earlier forms of
that ECO: the first crashed before its save, the second routed the
changed nets around the tile's middle (-215.6 ps). Each run's
commit is in `runs/runs.csv`; this page's figures stand at the commit that
last changed it. CI passed on a clean clone of 7b539a6 (18.5 minutes); later commits change
records and this page only. The machine that held the routed run
tile-13 was replaced with its build folder; runs tile-15 to tile-19 and
engine-23 were built again from the committed flow (synthesis to placement
reads as tile-11 and engine-20 did). Run tile-16 (the clock stage with a
10 ps hold margin, commit 3b29f5f's flow) was routed clean and has the
tile's latest whole sign-off verdict (2026-12-23); that machine was replaced
too, and its build folder with it. Runs
engine-24 and engine-25 try the feed registers' places (commit 27484ed). Runs engine-26 to engine-28 try the RTL
changes for cross-die control paths (`runs/engine_26.rst`): engine-27
(commit 245556d) reads -126.2 ps (TNS -5.52 ns) on global-route
parasitics against engine-25's -160.6 ps; engine-28's select copies were
merged by synthesis into one flop, and it reads -245.0 ps. Run engine-29
lays out the RTL that sign-off now judges (commit 049585b, the pass end and
the bus-reset capture) on this machine's tile, built again to its clock
stage: -180.4 ps (TNS -13.2 ns), hold -82.2 ps at FF and overflow 1,777 on
global-route parasitics, led by the merged select copy; its stitched
database shifts clean through all 41 chains (`runs/engine_29.rst`). Run
engine-30 is the same engine on run tile-20's LEF and final views:
-157.9 ps (TNS -13.1 ns), hold -83.8 ps at FF and overflow 1,732 on
global-route parasitics, and its stitched database shifts clean too. Run
engine-30 is routed in detail (58 passes, 16 shorts left on M6 at tile
edges) and finished (665.6 MB GDS): -172.0 ps setup at SS and -30.5 ps hold
at FF on extracted parasitics, with its sign-off verdicts under Open
(`runs/engine_29.rst`). Runs engine-31 to engine-33 are the RTL changes
that its reports called for (`runs/engine_31.rst`), through global routing.
Run engine-34 moves the global route's steps out of the tiles, where
engine-30's shorts lay (commit 60cbeda, not yet routed in detail), and run
engine-35 lays out the result arbiter's late `res_ready` select (commit
6d865a5): -103.5 ps (TNS -2.57 ns, engine-33 -20.22 ns), hold -22.3 ps at
FF and overflow 2,606 on global-route parasitics (`runs/engine_34.rst`).
Commit aab1f8f gives each tile a copy of the scale register, the worst
path of engine-35; run engine-36 lays it out.

**RTL freeze: commit 97e789c.** Later RTL changes need a reason from a
report, a review or a failing test. Eleven changes since. Commit fde0dce
takes the merge tree's clock-gate enable from a register (the clock-tree
report of run engine-10, whose worst path it was, and flat timing's worst
path, -384.4 ps). Commit 8ba30d6 gives the merge tree's pair adders four
stages and drops the carry register after them, so that latency stays 13
(run engine-11's paths, `runs/engine_paths.rst`: 338 of its 490 failing
endpoints after the tree were in the pair adders' first stage). Commit
1737518 has the step scheduler send the tiles' operand selects a cycle
ahead of the issue, and the tile register them before its decode (run
tile-6's stage 0, `runs/tile_stage0.rst`: the decode took 411 ps of the
311 ps that the port budget leaves); this changes the tile's ports. Commit 4030066 gives each write group, the
L/D write and the merge tree a compute reset copy of their own (22 copies
in place of 14), since on run engine-12's global-route parasitics the
write groups' shared copies missed by 226.5 ps into the north groups'
gates and the dQ path's copy by 212.5 ps into the merge tree's gate copies
(`runs/engine_12.rst`); every copy changes at the same edge as before.
Commit d5145fd gives each compute reset copy a register of its own ahead
of it in place of the synchronizer's one shared stage, since run engine-15
after its clock tree missed by 34.2 ps from that stage into copies 6 and
19 across the die (`runs/engine_14.rst`); the copies still change at the
same edge, so the interface's reset edges hold. Commit ac70661 has the
accumulator's head register choose its source by the tail flag in place of
the result arbiter's ready, and gives the merge tree a clock gate for each
pair-adder column, each quad adder and the final adders, each enabled by a
register copy equal to the old enable in every cycle, since run engine-25's
global route missed by 160.6 ps from `acc_out_ready` across the die into
the head gate and by 153.3 ps from the west end into a gate copy 600 um
east; commit 245556d makes each enable copy a module of its own, since the
place stage of run engine-26 shared their cone at the west end (-292.9 ps);
commit 755595f gives the accumulator eight copies of the returned
beat's select, since run engine-27's global route missed by 95.5 ps through
its 256-bit tree (`runs/engine_26.rst`). Commit 049585b mends two faults,
each with a test that failed before it (`runs/engine_29.rst`): a pass now
ends only once result-out has taken its last dV or dK beat (bench
`pass_end`), and the register block's address-phase capture clears while
`hresetn` is low, so that `hreadyout` stays high through the bus reset from
any power-up state and no transfer is served that no master made (bench
`power_up_capture`, four-state phases 4 and 5).
Commit 38ddb83 makes each select copy an instance of a one-bit register
module, since synthesis had merged the copies of 755595f and the older L/D,
P/dS and preload copies into one flop each (run engine-30's global route,
-157.9 ps through the one `return_dk` copy), and takes `acc_out_ready` off
the accumulator's tail gate (-155.0 ps there). Commit b454740 makes the
accumulator's output queue two entries with write and read pointers, so
that `acc_out_ready` reaches registers only and no gate enable (run
engine-30 routed: -149.0 ps into the head gate).
Bench, coverage, mutant, four-state and tile-latency runs pass on each.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock at SS with 5% OCV, 27 ps uncertainty, engine placed | 909 ps, within about -45 ps | +11.4 ps worst setup slack, TNS 0, hold +20.3 ps, placement parasitics and ideal clocks (run engine-11 at fde0dce: -0.0 ps) | run engine-9 (RTL 97e789c) |
| Same, engine after its clock tree and routing | 909 ps | engine-30 (RTL 049585b) routed: -172.0 ps setup at SS (240 endpoints, 9.03 ns) and -30.5 ps hold at FF (850 endpoints) in sign-off, extracted, 16 router markers, no ECO; engine-33 (b454740) -119.1 ps (TNS -20.2 ns) and -37.7 ps on global-route parasitics; engine-35 (6d865a5) after the tree -4.2 ps, on global-route parasitics -103.5 ps (TNS -2.57 ns) and -22.3 ps; engine-10 routed: -525.1 ps setup (TNS -103.0 ns) at SS, -201.2 ps hold at FF in the flow, extracted, 163,709 router markers; flat with the tiles -384.4 ps setup and -187.8 ps hold; engine-11 after the tree -309.5 ps (TNS -23.9 ns) and hold +8.1 ps, on global-route parasitics -399.4 ps and -40.9 ps; engine-12 after the tree -85.9 ps (TNS -1.85 ns) and hold -3.9 ps, on global-route parasitics -255.8 ps (TNS -28.6 ns) and -37.6 ps before its hold repair; engine-14 (4030066) after the tree -43.0 ps (TNS -0.51 ns), on global-route parasitics -246.1 ps (TNS -14.3 ns) and -63.5 ps; engine-15 (loader core in the spine, west scalar registers half way) after the tree -47.1 ps (TNS -0.22 ns) and hold +0.7 ps, on global-route parasitics -179.3 ps (TNS -9.3 ns) and -25.8 ps; engine-18 (d5145fd, a stage ahead of each reset copy) after the tree -30.7 ps (TNS -0.18 ns) and hold +5.2 ps, on global-route parasitics -187.6 ps (TNS -19.8 ns) and -31.8 ps; engines 14 to 18 on interim tile views; engine-20 (L/D memory in the south band, routed tile's abstract and views) after the tree -37.5 ps (TNS -0.24 ns) and hold +5.3 ps, on global-route parasitics -189.6 ps (TNS -8.94 ns) and -32.4 ps, the worst losing 104 to 165 ps each to register-tree skew; engine-21 (clock wires estimated on M4, 150 um trunk step, a buffer per tile column) after the tree -26.8 ps (TNS -0.14 ns) and hold +4.7 ps, on global-route parasitics -147.8 ps (TNS -6.71 ns) and -11.4 ps; engine-22 (clock wires on M5 to M7) -148.6 ps (TNS -8.69 ns) and -19.9 ps; engine-23 (the same flow again on the tile's early abstract and tile-16's clock-stage views) after the tree -54.8 ps, on global-route parasitics -215.6 ps (TNS -9.99 ns) and -18.8 ps; engine-25 (tiles 2 and 3's scalar registers and tile 0's preload registers half way toward their memories, with the gates in front of them) after the tree -54.8 ps, on global-route parasitics -160.6 ps (TNS -14.4 ns) and -38.9 ps | runs engine-10 to engine-35 (`runs/engine_34.rst`, `runs/engine_29.rst`, `runs/engine_31.rst`, `runs/engine_routing.rst`, `runs/engine_clock.rst`, `runs/engine_12.rst`, `runs/engine_14.rst`, `runs/engine_17.rst`, `runs/engine_20.rst`) |
| Same, tile | 909 ps | -100.5 ps worst setup slack in sign-off (-88.7 ps, TNS -4.75 ns, in the flow), hold -7.9 ps at FF, extracted parasitics (run tile-6, routed); tile-11 (ports of 1737518) after its tree -31.6 ps (TNS -1.07 ns) on global-route parasitics, routed clean: -181.1 ps (TNS -5.03 ns) at SS and hold +13.7 ps at FF in the flow, extracted parasitics, before any ECO; the same -181.1 ps at SS (-79.8 ps TT, -22.0 ps FF) and hold +9.0 ps in its whole sign-off run; run tile-13 (commit 024e7e2's clock stage) routed clean: -79.8 ps (TNS -2.12 ns) at SS, +129.3 ps at FF, hold +13.3 ps at FF in the flow, extracted parasitics, before any ECO; its sign-off run did not finish and its database is lost; the routing stage's global route reads -52.0 ps for tile-13's clock stage and -10.0 ps (TNS -0.02 ns, hold +0.2 ps at FF) for run tile-16's (hold margin 10 ps, the flow's setting since); tile-16 routed clean: -31.6 ps (TNS -0.55 ns) at SS, +157.1 ps at FF, hold -19.6 ps at FF in the flow, extracted, before any ECO; its whole sign-off run reads -31.6 ps at SS (met at TT and FF) and hold -14.6 ps at FF | runs tile-6, tile-11, tile-13 and tile-16 |
| Throughput, 8 x lanes products per cycle | 128 | 128 (steps of exactly 5,120 cycles) | bench `+test=workload` |
| Testbench runs | all pass | 16 of 16 bench items at 049585b (bench of f97ede6, with the tests `pass_end` and `power_up_capture`); before, at 97e789c and 3fa1ee3 | `signoff run signoff/engine.toml`, bench check |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | tile 29 of 30 and 20 of 20 (97e789c); engine 29 of 30 and 19 of 20 (97e789c, 3fa1ee3 and 049585b) | mutants check on both levels |
| Coverage of lines and branches | 90% | tile 99.3% and 97.9%; engine 99.1% and 98.5% at 049585b (3fa1ee3: 99.1% and 98.4%) | coverage check on both levels |
| Lanes per tile | 12 to 24 | 16 | first synthesis, plan page |
| Tile latency, same in every tile and phase | at most 13 cycles | 13 in all 40 tile and phase pairs | `make tile-latency` (in CI) |
| Tile shape and starting utilization | 1.5:1 at 60% | 137.32 x 91.53 um, 59.5% at placement | run tile-6 |
| Tile signal pins on the spine-facing edge | all | 795 of 795 on the north edge | `make check-targets-tile` |
| Top channels between tiles | at most 12 um | 10.71 to 10.85 um | runs engine-4 to engine-10, floorplan report |
| Scan chains | at most 2,000 flops, one clock each | tile 4 x 1,679 at most; top 8 x 1,956 at most on clk and 1 x 105 on hclk, each shifted clean | run engine-29's chain report and scan shift (runs tile-4 and engine-9: 1,678 and 1,876) |
| SLVT share | at most 28% | tile 19.3%; engine 20.1% routed (engine-11 21.2% after its tree) | runs tile-6, engine-10 and engine-11 |
| Tile cells (size check) | 72,000 logic cells | 53,400 placed, 58,560 with the clock tree and hold buffers | run tile-6 |
| Top cells (size check) | 60,000 logic cells | 70,860 | size check on the synthesis of commit 97e789c; open |
| Tile clock tree (the plan's budget, DR-15) | 200 ps inside the tile | 240.8 ps mean insertion, 83.0 ps skew, extracted parasitics (run tile-6, routed); tile-11 257.2 ps and 55.7 ps after its clock stage, global-route parasitics, and 246.9 ps and 75.7 ps routed, extracted; trials of the tree alone reach 215.5 ps and 49.0 ps (`runs/tile_clock_study.rst`); run tile-13 (ICGx2 gates, BUFx16f tree, the flow's setting since) 228.6 ps and 56.4 ps after its clock stage, with -14.7 ps setup on global-route parasitics (tile-11 -31.6 ps), and 219.6 ps and 58.4 ps routed, extracted; run tile-16 routed, extracted: 217.0 ps and 55.9 ps | runs tile-6, tile-11, tile-13 and tile-16 |
| Flat insertion delay and skew, top and tiles | 600 ps, 100 ps | 898.6 ps and 320.7 ps at SS (top registers 578.0 to 898.6 ps, tile flops 620.0 to 733.5 ps); 717.5 ps and 314.3 ps at FF | `make flat-timing` on run engine-10 with tile-6 (`runs/engine_routing.rst`); open |
| Engine global routing overflow | 0 | engine-10 39,592; engine-11 6,072 after its tree with M7 at full capacity (35,225 with every layer cut by 0.25); engine-12 8,207; engine-14 9,992; engine-15 407; engine-18 540; engine-20 382; engine-21 881; engine-22 938; engine-23 1,141; engine-25 1,068; engine-29 1,777; engine-30 1,732; engine-31 1,921; engine-33 2,248; engine-35 2,606 | runs engine-10 to engine-35; open |
| Static IR drop, tile share | 1% | 0.43% VDD, 0.57% VSS (estimate at TT, activity 0.2, no clock tree) | `make tile-ir` on the tile of run tile-3 |
| Static IR drop, top share | 2% | VSS 2.54% (17.8 mV), VDD within its limit, static, at the simulated workload's power (390.3 mW); run engine-10 2.16%; open | ir check on run engine-30 |
| Routing, DRC, LVS, hold after routing | clean | tile-23 (after the ECO): no router markers, no antenna violations, routing, DRC (36 of 140 windows) and LVS pass in its whole sign-off run, hold met at every corner; tile-20: no router markers, no antenna violations, routing, DRC and LVS pass in its whole sign-off run, hold -13.0 ps at FF (`scan_in[0]` into `reset_n_registered`, 2 endpoints); tile-16: no router markers, no antenna violations, routing, DRC (36 of 140 windows, and two more draws of 36 with `--seed 2` and `3`) and LVS pass in its whole sign-off run, hold -14.6 ps at FF (`scan_in[0]` into `reset_n_registered`, 2 endpoints); tile-11: no router markers, no antenna violations, routing, DRC and LVS pass in its whole sign-off run, hold +9.0 ps at FF; tile-6: 51 router markers (11 shorts), 6 LVS shorts, DRC deck clean on the 36 of 140 windows it drew, hold -7.9 ps at FF; engine-30: 16 router markers (M6 shorts at tile edges) after 58 passes, no antenna violations, hold -30.5 ps at FF in sign-off, routing and LVS checks failing on 5 shorts to the supplies at tile edges, DRC not run; engine-10: 163,709 router markers after detailed routing bounded to one pass; sign-off's routing and LVS checks did not end (see Open), and its DRC check could not run (the process grew to 42.7 GB on the DRC windows and was killed for memory); hold -187.8 ps at FF | run tile-6, full `signoff run signoff/tile.toml`; run engine-10 |
| Full sign-off, tile | SIGNOFF PASS | run tile-23 (run tile-20 after the ECO of 5b01460, at commit 832461c): SIGNOFF OPEN, 24 checks pass; slack (setup -22.8 ps at SS at 7 endpoints, hold met) and electrical (58 slew pins over 320 ps at SS, 81 at FF, worst 383.9 ps) open on `signoff/pending` (`runs/excerpts/tile_23_signoff.txt`). Before it, run tile-20 (routed, before any ECO, at commit 5b2069f): SIGNOFF OPEN, 24 checks pass; slack (setup -34.7 ps at SS at 50 endpoints, hold -13.0 ps at FF at 2) and electrical (61 slew pins over 320 ps at SS, worst 476.4 ps) open on `signoff/pending` (`runs/excerpts/tile_20_signoff.txt`). Before it, run tile-16 (routed, before any ECO): SIGNOFF FAIL, only because the pending row for run tile-11's clocks matched nothing (the row is removed since, and clocks pass); 23 checks pass; slack (setup -31.6 ps at SS at 44 endpoints, hold -14.6 ps at FF at 2) and electrical (79 slew pins over 320 ps at SS, worst 466.3 ps) are open on `signoff/pending` (`runs/excerpts/tile_16_signoff.txt`, `signoff run signoff/tile.toml --record` at commit 27484ed on the build of 3b29f5f's flow). Before it, run tile-11 (routed, before any ECO): SIGNOFF FAIL, only because the pending row for run tile-6's router markers matched nothing (the row is removed since); 22 checks pass, among them drc, lvs, routing's items, gatesim, mutants, bench, coverage, equiv, power and ir; slack (-181.1 ps setup at SS), clocks (port-register skew 47.4 ps against 45.5 ps, clock slew 98.7 ps against 60 ps at TT, both at `select_row_half`) and electrical (226 slew misses at SS) are open on `signoff/pending` | runs tile-23, tile-20, tile-16 and tile-11, `signoff run signoff/tile.toml --record` (`runs/excerpts/tile_23_signoff.txt`, `runs/excerpts/tile_11_signoff.txt`) |
| Full sign-off, engine | SIGNOFF PASS | no full run ends on this machine (two were killed for memory in their DRC windows); one `--only` run of 16 checks on run engine-30 (RTL 049585b): structure, equiv, gatesim, rtl, crossings, placement, parasitics and corners pass, size, slack, electrical and clocks open (clock slew 104.7 ps at 7 pins), macros, sdc, constrained and exceptions pass; further `--only` runs on it: grid, power, bench and goals pass, ir and levels open, routing and lvs fail on 5 shorts to the supplies at tile edges, drc not run; in `--only` runs on run engine-10: 19 checks pass (lock, design, bench, coverage, equiv, gatesim, rtl, mutants, placement, power, grid, parasitics, corners, constrained, exceptions, sdc, goals, and structure and crossings once their entries were added); size and slack are open; electrical, ir, clocks, macros (the tile LEF in the layout is the early one) and levels (the tile's run says OPEN) fail; drc could not run; routing and lvs have no verdict | runs engine-30 (`runs/engine_29.rst`) and engine-10 (`runs/engine_signoff.rst`); open |

Memory timing and power rest on the fakeram macros' typical-only Liberty and
are estimates.

### Closed

- Specification in `doc/`: plan, interface, arithmetic, tile control, top
  level, memory schedule, floorplan, constraints, integration notes, and the
  design review table (DR-1 to DR-15 and the cases of a second reading).
- Murphi models of the semaphore and dQ staging order (`make model`).
- Bit-exact reference model in Python with its tests and vector generator.
- Full-size RTL of every unit, with the memories behind wrappers; RTL
  freeze at commit 97e789c, and the changes since with their reasons (see
  Status).
- The engine's self-checking testbench, written from the specification:
  twelve runs of fourteen tests, all passing, with the workload at 128
  products per cycle.
  Mutants at both levels are over their bars; the survivors are listed under
  Open. Gate-level runs pass at both levels (tile 24 of 24; engine 24 of 24
  on run engine-10's synthesis and final netlists), and the final engine
  netlist is proved equal to its synthesis and matched to the RTL.
- Coverage runs in CI at both levels.
- Constraints of both levels in both modes; early sign-off of both levels;
  the functional-mode cut of the scan ports rests on a structural proof
  (`make scan-cut-proof`); the engine's clock-domain crossings and its
  unused port bits are listed in its sign-off configuration, and its
  crossings and structure checks pass on runs engine-10 and engine-30.
- The engine placed on its floorplan within the placement aim: run engine-9
  (RTL 97e789c) at +11.4 ps, run engine-11 (fde0dce) at -0.0 ps on
  placement parasitics.
- Both levels to GDS from committed scripts: the tile (run tile-20, routed
  clean, with a whole `signoff run` verdict; before it runs tile-11,
  tile-13 and tile-16 routed clean, and run tile-6 with detailed routing bounded to
  five passes) and the engine (run engine-30, RTL 049585b: own clock tree,
  global routing, detailed routing to 16 markers, fill and a GDS with the
  tile's GDS in it, with verdicts of 16 sign-off checks; before it run
  engine-10, routed with one bounded pass, with verdicts on all checks but
  routing, lvs and drc).
  Neither is clean; the misses are in `signoff/pending` and under Open.
- Views of both levels for integration: LEF and Liberty a corner to a
  session from the finished database, with the SPEF, netlist, GDS and SDC
  gathered by `make handoff` (ran on runs tile-6 and engine-10); `make
  engine-views` wrote run engine-30's LEF and its three Liberty views.
- Checks of the project's own on the routed levels: SLVT share and
  register loads (tile 19.3% and 19 loads at most; engine-30 19.6% and 12
  loads at most: pass), floorplan targets on the finished engine (run
  engine-30: 17 of 18 items pass, among them die, tile rows and
  orientation, pins facing the spine, channels 10.71 to 10.85 um and no
  signal shape above M7; the routing-layer setting item fails, listed
  under Open), stage slack (tile: fails, listed) and flat timing
  (measured on run engine-10: fails insertion and skew, listed). The four-state reset
  simulation and the tile latency check run in CI. `make signoff` runs the
  scan shift through every chain of both levels and the scan-cut proof;
  both pass on run engine-29's stitched engine (41 chains, commit 049585b)
  and the placed tile (`runs/engine_29.rst`).

### Open

- The engine's timing. Sign-off on run engine-10 (frozen RTL, one bounded
  pass of detailed routing): setup -396.1 ps at SS (823 endpoints), hold
  -187.8 ps at FF (1,604 endpoints), pulse width -265.4 ps at 137
  merge-tree flops whose clock slews 0.67 ns. Its worst setup path, tile
  0's valid into the merge tree's gate copies, is removed by commit fde0dce:
  run engine-11 (that RTL, the new tree) reads -309.5 ps after its tree,
  with the loader's head-gate enable (-309.5 ps), the enable of
  `g_write[7]`'s gate (-151 ps) and tile outputs into lane 0's pair adders
  (-134 ps) the worst, and -399.4 ps on its global-route parasitics. Run
  engine-12 (four-stage pair adders, the loader held at its port, the
  scalar registers at their tiles) reads -85.9 ps after its tree and
  -255.8 ps on global-route parasitics, where registers that drive far
  across the die lead: the sequencer's read-ahead through the loader into
  the north write enables, the reset copies into the write groups' and the
  merge tree's gates, the port's head data into the LD memory, and the P
  memory into tiles 0 and 1's scalar registers (`runs/engine_12.rst`).
  Run engine-14 (a reset copy per write group and one for the merge tree,
  commit 4030066) takes the reset paths off the list: -43.0 ps after its
  tree, -246.1 ps on global-route parasitics. Run engine-15 (the loader's
  core in the spine above its port, the west scalar registers half way to
  the memories) reads -47.1 ps after its tree and -179.3 ps on global-route
  parasitics, with overflow 407 and hold -25.8 ps at FF; its worst are the
  operand port's head registers into the L/D write register at the
  north-west corner and into the north write groups (`runs/engine_14.rst`).
  Run engine-16 moves those registers half way toward their memories; its
  place stage's first repair had not moved on after 60 minutes, and it was
  stopped without a verdict. Run engine-18 (commit d5145fd, a stage ahead
  of each reset copy) takes the reset copies off the list after its tree
  (-30.7 ps, TNS -0.18 ns) but reads -187.6 ps (TNS -19.8 ns) on
  global-route parasitics, with the port's head registers into the L/D
  write register at the north-west corner (-187.6 ps) and the L/D feeder
  into tiles 6 and 7 (-106.0 ps) among the worst: the L/D memory's corner
  sets both. Run engine-17 moved the far write groups as a whole instead of
  to one point, and its place stage's first repair again did not end (115
  minutes, where engine-18's took about 55), so the move is out of the flow
  (`runs/engine_17.rst`). These runs read interim tile views (the placed
  tile's abstract, the clock stage's timing). Run engine-20 has the L/D
  memory in the south band between columns 1 and 2 (commit 3341a3b, with
  its reading in the design review page) and the routed tile's abstract
  and views: global-route TNS falls from -19.8 to -8.94 ns and no L/D path
  is among the twenty worst, but WNS stays at -189.6 ps, because the clock
  wires routed on M4 and M5 where the clock stage estimated M6, and the
  registers came 50 ps (west) to 130 ps (east) later than the stage had
  them. Run engine-21 (commit 478b393: the clock stage estimates on M4,
  runs its trunk at a 150 um step and gives each tile column a buffer)
  reads -26.8 ps after its tree and -147.8 ps (TNS -6.71 ns), hold
  -11.4 ps, overflow 881 on global-route parasitics; its registers' spread
  there fell from about 96 to 45 ps, and the worst paths now lose about a
  tenth of the uncommon clock path to the 5% derate at about 700 ps of
  insertion. Run engine-22 holds the clock wires to M5 to M7 with the
  estimate on M6 (the flow's setting since): on global-route parasitics
  its registers sit at 618.0 ps (mean) and its tile pins at 367.6 to
  408.8 ps, about 78 ps earlier than engine-21's with the same spread, for
  the same WNS (-148.6 ps), TNS -8.69 ns, hold -19.9 ps at FF and overflow
  938 (`runs/engine_20.rst`). Run engine-23 is the same flow again on this
  machine, on the tile's early abstract and run tile-16's clock-stage
  views: -54.8 ps after its tree as engine-22, and on global-route
  parasitics -215.6 ps (TNS -9.99 ns), hold -18.8 ps at FF and overflow
  1,141, with the P memory into tile 2's scalar register and a merge-tree
  adder's net through six wire buffers of 64 to 133 ps the worst. Run
  engine-25 moves tiles 2 and 3's scalar registers and tile 0's preload
  registers half way toward their memories, with the gates in front of
  them (commit 27484ed): those paths meet or miss by 41.8 ps, and the
  global route reads -160.6 ps (TNS -14.4 ns), hold -38.9 ps at FF and
  overflow 1,068, now led by cross-die control paths (the result
  arbiter's `acc_out_ready` into the accumulator's read logic and back,
  -160.6 ps, at 193 `acc_out_data` endpoints and the three head-gate enables; one reset copy into the merge tree's gate
  copies 600 um east, -153.3 ps) and tiles 4 and 5's scalar registers
  (-134.8 ps, a detour in the spine). These need the logic's place or a
  register stage (an RTL change with this report as its reason). Runs
  engine-26 to engine-28 made those changes (`runs/engine_26.rst`):
  engine-27 reads -126.2 ps (TNS -5.52 ns), led by the P and dS memories
  into tile 0's scalar register with the memory clock about 200 ps after
  the register's; engine-28's eight copies of the returned beat's select
  came out of synthesis as one flop (-245.0 ps). Run engine-29 (commit
  049585b) reads -180.4 ps (TNS -13.2 ns), hold -82.2 ps at FF (the P and
  dS memories' address registers) and overflow 1,777, still led by that
  flop; engine-30, the same on run tile-20's views, reads -157.9 ps
  (TNS -13.1 ns), hold -83.8 ps at FF and overflow 1,732
  (`runs/engine_29.rst`). No detailed routing on these: timing is not
  near met.
- The engine of commit 049585b is routed and finished as run engine-30
  (`runs/engine_29.rst`). One `signoff run --only` of 16 checks on it
  (the RTL of 049585b, its finished database): structure, equiv, gatesim
  (24 of 24), rtl, crossings (8 of 8, with the `hresetn` entry on its
  reason), placement, parasitics and corners pass; size is open (71,242
  cells); slack is open, setup -172.0 ps at SS (240 endpoints, the result
  arbiter's `acc_out_ready` into the accumulator's tail gate) and hold
  -30.5 ps at FF (850 endpoints); electrical is open, 670 slew pins over
  320 ps at SS (worst 830.8 ps on the scan enable's net at the L/D write
  gate); clocks is open, clock slew up to 104.7 ps against 60 ps at TT at
  7 of 15,828 clock pins, with port-register skew met; macros (every item),
  sdc, constrained and exceptions pass. The run's verdict is SIGNOFF FAIL
  only because the pending row for run engine-10's macros item matched
  nothing; the row is removed since. In further `--only` runs beside one
  another, grid (7 of 7) and power (4 of 4) pass; routing fails with 5
  shorts of signal nets to VDD or VSS at tile edges (the router's M6
  markers), and its rules item has no verdict because the kernel killed a
  strip of it for memory. Lvs, which the kernel killed at 24.8 GB beside
  those runs, ran alone to a verdict: it fails one of its 7 items, a short
  that joins VDD, VSS and two signal nets through those shorts. Levels is
  open (the tile's last run says OPEN) and goals passes. IR is open: static drop on VSS 2.54% against 2% (VDD
  within its limit) at 390.3 mW. Drc did not run on it. No ECO has run on it. Commits 38ddb83 and b454740
  change the RTL after it (Status); run engine-33 of b454740 reads
  -119.1 ps (TNS -20.2 ns), hold -37.7 ps at FF and overflow 2,248 on
  global-route parasitics, and is not routed in detail
  (`runs/engine_31.rst`).
- `make check-targets-engine` fails one of its 18 items on run engine-30:
  the routing-layer setting item reads the global router's range, which
  reaches M8 at zero capacity so that M7 stays open over the tiles, as a
  setting above M7. Detailed routing stops at M7, and the item that reads
  the layout finds no signal shape above M7. The check was not changed.
- The engine's routing and physical checks. Run engine-30's detailed
  routing left 16 shorts on M6 at the edges of tiles 0, 2, 4 and 6, signal
  wires against the tile's obstruction and the engine's straps (run
  engine-10: 163,709 markers after one bounded pass). On run engine-10,
  sign-off's routing check was still in its strips of the die when work
  stopped, and two LVS runs beside others were stopped by memory guards at
  12 to 13 GB, so neither has a verdict. The levels check fails: the tile's last whole run says OPEN, and
  the sources changed after it; the goals check passes (lane throughput
  from the bench). The DRC check could not run: the sign-off process grew to 42.7 GB on the
  DRC windows of the 683.6 MB GDS and the kernel killed it (this machine
  has 47 GB). Run engine-11's global route has 6,072 overflow with M7 left
  at full capacity (35,225 with it cut like the other layers); its detailed
  routing has not run.
- Electrical and clocks (run engine-30): slew over 320 ps at 670 pins at
  SS, 384 at TT and 385 at FF, the worst on the scan enable's net; clock
  slew up to 104.7 ps against 60 ps at TT at 7 clock pins of the dQ
  stage. Run engine-10 had 2,081 slew pins and clock slew up to 667.3 ps.
- Static IR drop (run engine-30): VSS 2.54% against 2% (17.8 mV at a
  clock delay buffer in the south-west corner), VDD within its limit; run
  engine-10 read 2.16%.
- Flat insertion delay and skew (run engine-10 with tile-6): 898.6 ps and
  320.7 ps at SS against 600 and 100 ps. The tile flops alone spread
  89.8 ps inside the tile, so the flat limit needs the tile's tree tighter
  as well as the top's. On run engine-22's global-route parasitics the
  top's registers sit at 600.4 to 646.2 ps (3rd to 97th percentile) and
  the tile pins at 367.6 to 408.8 ps, so with run tile-11's tree (218.6
  to 294.3 ps) the tile flops come at about 587 to 703 ps; not measured
  flat. A study of the
  tree alone (`runs/engine_clock_study.rst`) found no top-level structure
  that meets 600 ps with the tile's tree as it is: the trunk reaches the
  far column at about 340 ps at its best (0.37 ps/um), and the latest tile
  flop is within 600 ps only if that column's pins are clocked by about
  306 to 353 ps. The tile's tree (the plan's budget is 200 ps; trials
  reach 215.5 ps mean with ICGx2 gates and a BUFx16f tree,
  `runs/tile_clock_study.rst`) and a faster trunk both have to give.
- The tile's timing and slew. Run tile-23, the ECO of commit 5b01460 on
  run tile-20's routed tile (repairs on the extracted parasitics, then
  every net routed again from scratch: 30 passes to no marker), reads in
  its whole sign-off run setup -22.8 ps at SS (`in_valid` into the scalar
  clock gate's enable; 7 endpoints, 69 ps in all), hold met at every
  corner, and slew over 320 ps at 58 pins at SS, 54 at TT and 81 at FF
  (worst 384 ps at FF, the column buffer's select gate inputs); the
  repairs were judged on tile-20's wires, and the new routing moved them
  (`runs/tile_22.rst`). A second repair round on tile-23's own extraction
  has not run. The global route's engine-side counterpart, moving steps out
  of the tiles (commit 60cbeda), has not been routed in detail either.
  Run tile-20, the same flow built again on
  this machine, routed clean in ten passes and 103 minutes; its whole
  sign-off run reads setup -34.7 ps at SS (50 endpoints), hold -13.0 ps at
  FF at the same `scan_in[0]` path and 61 slew pins over 320 ps at SS
  (worst 476.4 ps), and its stage-slack table spreads 142.3 ps
  (`runs/tile_20.rst`). Run tile-16 (the clock stage with a 10 ps
  hold margin on its global route, 336 hold buffers) routed clean in ten
  passes and 3 hours 42 minutes at 12 threads (peak 18.4 GB). Its whole
  sign-off run, before any ECO, reads setup -31.6 ps at SS (44 endpoints,
  TNS 0.56 ns; met at TT and FF), hold -14.6 ps at FF at 2 endpoints
  (`scan_in[0]` into `reset_n_registered`'s scan input, the tile's
  latest-clocked flop, in the func and shift modes) and 79 slew pins over
  320 ps at SS (worst 466.3 ps in the column buffer); the clocks check
  passes now (ICGx2 gates, BUFx16f tree), and the insertion is 217.0 ps
  mean with 55.9 ps skew, extracted. The worst setup path is the column
  buffer into the dot path, whose two clocks differ by about 52 ps (the
  gated branch against the free one). Before it, run tile-11 read
  -181.1 ps at SS in its whole sign-off run, with clocks and 226 slew pins
  open, and run tile-13 -79.8 ps in the flow (no verdict; its database
  went with the replaced machine). Legalizing about 5,300 hold buffers
  (the scan links' SI pins) after the clock stage's last setup repair cost
  37 ps (tile-13) to 112 ps (tile-11) between that repair and the routing
  stage's global route. Of the trials from the same placement
  (`runs/tile_clock_study.rst`): repairing hold to that margin before the
  global route (tile-14) read -65.9 ps; a delay cell in every scan link at
  stitching (tile-15) left 2,441 hold buffers to the repair and a global
  route that did not converge; the 10 ps margin (tile-16) took 336 hold
  buffers and read -10.0 ps on the routing stage's global route; a 20 ps
  margin took about 4,700 and read -50.1 ps (tile-18), -60.3 ps with a 20%
  slew margin (tile-17); the 10 ps margin with that slew margin (tile-19)
  read -26.0 ps and -3.8 ps hold at FF, but left one slew pin
  over 320 ps on a fresh global route. The ECO round on tile-16's routed
  database (`make tile-eco`) repaired setup to +20.1 ps (20 ps margin) and
  hold to +10.0 ps (293 hold buffers, 308 cells added, 33 resized) before
  routing its changes, and then routed 3,814 nets again (the changed ones
  and their neighbours'); its first router pass had passed half the tile
  after 23 minutes with 6,095 markers, and the stage was stopped 44
  minutes in, since its routing could not end within the session. A probe
  that dropped the wires of only 10 nets showed the same: the router
  assigns tracks to every net and its first pass runs at a fresh routing's
  pace (`runs/tile_clock_study.rst`), so an ECO round costs a routing
  until it routes some other way. Run again with the far-sink fix and a
  20% margin in its slew repair (commit a2f65c0, 12 threads), the ECO's
  repair found 79 slew violations (67 buffers) and again reached +20.1 ps
  setup and +10.0 ps hold (362 cells added, 38 resized); its detailed
  routing then stopped twice at a pin without an access point (DRT-1231)
  on cells the round had not changed, in its first pass and, on the
  retry, in its second, after a first pass that left 42,322 markers
  against a fresh routing's 27,476. It was stopped before its last
  attempt, with no database. A probe ruled out one cause (pin access on
  the changed placement moving the access point of a pin whose net keeps
  its wires); the cause was not found (`runs/tile_clock_study.rst`).
  Run tile-21 (commit 36db84e's stage: slew repair by the extracted
  parasitics, every signal wire dropped and routed again on the global
  route's guides) on run tile-20's database: setup to +20.4 ps and hold to
  +10.0 ps on the timer's figures (318 cells added, 78 resized, 67 drivers
  upsized for slew), then ten router passes to 0 markers in 88 minutes
  with no antenna violation and no DRT-1231; the session crashed
  (signal 11) in its checks before the save, so no database was kept. The
  stage now saves the routed database first; it has not run again
  (`runs/tile_21.rst`).
  The ECO round on its routed database (`make tile-eco`, run tile-12)
  ran this time: repair_design and setup repair on the extracted
  parasitics changed 188 cells (36 added, 152 resized, 137 swapped in Vt)
  and left -4.9 ps at SS on their estimates, with no hold miss; with the
  wires of the changed cells' neighbours dropped too, 2,699 nets were
  routed again. The router takes that as a whole new routing of the tile:
  its passes left 26,124, 6,371 and about 4,983 markers at 53, 45 and 40
  minutes; in pass 2 it stopped with DRT-1231 at a flop's pin that the
  round had not changed, and the stage's retry, after dropping 27 nets
  there, began again from pass 0. The run was stopped for time. An ECO
  round that costs a whole routing (about five hours) is the open point;
  runs tile-7 to tile-10 of the same stage on run tile-6 were stopped or
  failed (`runs/runs.csv`).
- The tile's stage-slack table (`make stage-slack-tile`) on run tile-16
  routed, extracted, before any ECO spreads 138.4 ps against 90 ps over
  stages 1 to 13: stage 1 (`u_dot/product_1`, the column-buffer path
  above) at -31.6 ps, the others from +28.7 ps (stage 10) to +106.8 ps
  (stage 8) (`runs/excerpts/tile_16_stages.txt`). On run tile-11 it
  spread 285.5 ps against 90 ps over
  stages 1 to 13: stage 1, the dot path's `product_1`, at -181.1 ps (the
  routed `own_q[52]` wire above) and stage 8 at +104.4 ps. Stage 0, the
  selects from the ports, reads +30.1 ps with the select lookahead of
  commit 1737518 (-100.5 ps in run tile-6); the table now lists those
  lookahead registers as a side group, since they take the selects a cycle
  before the issue (`runs/excerpts/tile_11_stages.txt`).
- The top's cell count against the size bar (70,860 in sign-off's count at
  97e789c, against 60,000; engine-11's synthesis has 77,403 cells with
  buffers).
- Mutant survivors judged equivalent at the ports: the tile's `out_acc`
  reset value (a tile port that no engine port shows), and at the engine the
  broadcast-source clock-gate reset term and tile 0's `last[10]` stuck at 1.
- The engine's control survivor since fde0dce, the merge tree's lost
  `valid_pipe` reset, survives the bench's new compute resets in the middle
  of a dQ fill too (commit 8ba30d6). It is judged equivalent at the ports:
  the sequencer's result tags are reset, so only zeros enter the tree's
  pipeline during a reset; any entries left after the release leave within
  14 cycles; and the dQ stage comes out of reset idle and counts tree
  results only while filling, which starts at least 4,096 cycles after a
  new START. The RTL assertion `a_tree_fill` of the dQ stage fires on it
  with assertions on; the mutants check simulates without them. A scratch
  run also showed that the step scheduler's lost `running` reset escaped
  every run; the bench's compute reset in the dV phase with a quiet period
  before START now catches it (commit 3fa1ee3).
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
| `make tile-eco` | ECO round on the routed tile, in three stages (`tile-eco-repair`, `tile-eco-route`, `tile-eco`); `tile-final`, the tile's flat timing and its stage-slack table read its database |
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
