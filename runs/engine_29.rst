Run engine-29: pass end and bus-reset capture
=============================================

Run engine-29 lays out the RTL of commit 049585b, which mends two faults of
the top level:

- A pass ended when the accumulator's owed flags cleared, which happens
  when a dV or dK block's last beat passes into the result arbiter. The
  arbiter still holds up to two beats (its output register and its skid
  entry), so with result-out held, STATUS read DONE while ``res_valid`` was
  high with the pass's last dK beat. The arbiter now flags a dV or dK
  block's last beat from its arrival until result-out takes it
  (``acc_last_held``, assertion ``a_one_last_held``), and the pass control
  ends the pass only with that flag clear.
- The register block's address-phase capture had no reset. A power-up
  value of ``phase_valid`` at 1 held ``hreadyout`` low through the bus reset
  (with ``hready`` taken from ``hreadyout`` the capture never reloads) and
  was served as a transfer once the block left reset. ``phase_valid`` and
  ``error_second`` now clear at every ``hclk`` edge that samples the raw
  ``hresetn`` low. The sign-off configuration lists those two paths as a
  crossing of their own, with its reason.

Tests
-----

Each test fails on the RTL before the mend (commit 4cf3263) and passes on
049585b.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - 049585b
   * - bench ``pass_end`` (in ``resout_hold,pass_end``)
     - 8 errors: STATUS 0x2 with dK beat 511 of 512 taken, then 510; a
       configuration write and START got OKAY
     - pass
   * - bench ``power_up_capture``
     - 10 errors: ``hreadyout`` low with ``hresetn`` low, an ERROR after 18
       wait states, a CTRL write served as START
     - pass
   * - four-state phase 4 (``phase_valid`` at 1)
     - 21 failures (``hreadyout`` unknown through the reset)
     - pass
   * - four-state phase 5 (a START write captured)
     - 21 failures, STATUS 0x1 (a pass started)
     - pass

``signoff run signoff/engine.toml --only design,bench,coverage,mutants``
on 049585b with the bench of aa5a9b4, and again with that of f97ede6:
design 14 of 14, bench 16 of 16, coverage 99.1% of lines and 98.5% of
branches, mutants 29 of 30 (all) and 19 of 20 (control), with the two
survivors listed in the README. A copy of the register block whose
``error_second`` clears only on the synchronized reset passes the
four-state simulation (its limits list it) and fails the bench of f97ede6,
whose ``power_up_capture`` cuts an ERROR response with ``hresetn``
(3 errors).

Scan shift of the engine
------------------------

``make scan-shift-engine`` (now one of ``make signoff``'s own checks) on
engine-29's stitched database (``build/engine/5_2_scan_chains.odb``, the
engine of 049585b on the tile's placed database), 2 threads:

::

  scan-shift: tile passed in 202 s
  scan-shift: 41 chains, 2 clock ports, 2 reset ports, 31 other buses tied or open
  scan-shift: reset, then 6060 shift cycles: 2020 zeros, 2020 bits of runs, 2020 zeros
  chain 32: length 1956 (expected 1956), inverts 0 (expected 0), 0 of 4104 bits wrong: PASS
  chain 40: length 105 (expected 105), inverts 1 (expected 1), 0 of 5955 bits wrong: PASS
  PASS scan shift: 41 chains
  scan-shift: engine passed in 417 s

The 32 tile chains run through models of the tile's four traced chains
(1,678 to 1,679 bits), the eight top ``clk`` chains hold 1,950 to 1,956
flops and the ``hclk`` chain 105. The same run with ``SCAN_FAULT=cross``,
which swaps the scan inputs of two flops in chains 32 and 33, fails those
two chains (``FAIL scan shift: 2 of 41 chains``, 382 s). ``make
scan-cut-proof`` on the same databases passes both levels (41 of 41
``scan_in`` ports reach 9 flop SI pins and 32 tile ``scan_in`` pins only;
15,747 SE pins and 8 tile ``scan_en`` pins traced to ``scan_en``).

Layout to global routing
------------------------

Engine-29 runs the flow of 755595f from synthesis, 3 threads beside the
tile's routing stage, on this machine's tile: its early abstract and the
views of its clock stage (8 threads, the tile flow of a2f65c0). Only the
RTL differs from engine-28, which had 6 threads.

======================  =====================  ======================
Figure                  engine-28              engine-29
======================  =====================  ======================
place (ideal clock)     +0.8 ps                +1.9 ps
clock tree: setup       -45.4 ps (-1.48 ns)    -40.4 ps (-0.28 ns)
clock tree: hold FF     -2.5 ps                -0.4 ps
global route: setup     -245.0 ps (-38.1 ns)   -180.4 ps (-13.2 ns)
global route: hold FF   -14.8 ps               -82.2 ps (-5.41 ns)
global route: overflow  1,640                  1,777 (M3 809, M5 492)
======================  =====================  ======================

The worst setup paths are still engine-28's: 18 of the stage report's 20
worst start at ``return_dk_copy[0]``, the one flop that synthesis made of
the eight copies, and end at ``acc_out_data`` and ``tail_data``
(-180.4 ps). The loader's ``head_key`` into ``write_kv_we[0]`` reads
-146.1 ps. Hold at FF is led by the P and dS memories' address and write
registers into those memories (-82.2 ps). After the tree the registers sit
at 435.3 to 662.5 ps (mean 647.2 ps), the memories at 607.3 to 641.1 ps
and the tile pins at 435.3 to 451.3 ps, on placement parasitics, each about
88 ps later than in engine-27; the cause is not studied.

``signoff run signoff/engine.toml --only crossings,structure`` on the
clock stage's database passes both checks; the new ``hresetn`` entry is
taken on its reason (``listed with a reason, and not verified:
other/hresetn``). The early run on the synthesis netlist (``signoff run
signoff/engine.toml --early build/engine/1_synth.v -D
tile_views=build/tile/early``) passes lock, constrained (19 of 19), sdc
(21 of 21) and exceptions (3 of 3), with the note that ``hresetn`` and
``rst_n`` are timed by their ``set_max_delay`` alone. No detailed routing: overflow and setup are far from the
point at which it would pay.

Engine-30: the same engine on the routed tile
---------------------------------------------

Engine-30 repeats engine-29 from its synthesis (4 threads) with the routed
tile of run tile-20: its LEF in the floorplan and its final views in the
clock and routing stages, as sign-off needs. Placement reads the early
views as before and is engine-29's (+1.9 ps). After the tree: -40.1 ps
(TNS -0.28 ns), hold -0.2 ps at FF, tile pins at 444.2 to 457.2 ps. On
global-route parasitics: setup -157.9 ps (TNS -13.1 ns), -15.6 ps at FF,
hold +4.2 ps at SS and -83.8 ps at FF (TNS -3.79 ns), overflow 1,732
(M3 814, M5 648, M6 162). The stage report's 20 worst are 17 paths from
``return_dk_copy[0]`` and three from the result arbiter's
``acc_out_ready`` into the accumulator's tail gate (-155.0 ps); hold is
still led by the P and dS memories' address registers. ``make
scan-shift-engine`` on engine-30's stitched database passes all 41 chains
(305 s), and ``signoff run signoff/engine.toml --only crossings,structure``
on its global-route database passes both checks, the ``hresetn`` entry
again on its reason. No detailed routing.

Engine-30 routed and finished
-----------------------------

Engine-30's global route was routed in detail as it stood (overflow 1,732,
-157.9 ps), so that the RTL of 049585b has a finished layout and sign-off
verdicts. The overflow is one net over capacity in each of eight
global-routing columns at x 308 to 341 um, vertical over tiles 2 and 3,
where M7 is the only vertical layer (``kv_read_data`` and
``tile_row_value`` from the south band to the spine).

``make engine-route`` at 12 threads: 58 passes in 112 minutes, 26.6 GB at
the peak. The markers fell from 43,847 after the first pass to 300 after
the fourth and stayed between 16 and 22 from the eleventh on. The 16 left
are shorts on M6 at the edges of tiles 0, 2, 4 and 6, signal wires against
the tile's obstruction and the engine's VDD and VSS straps; no antenna
violations. On extracted parasitics:

==========  ======================  ======================
Figure      global route            routed, extracted
==========  ======================  ======================
setup, SS   -157.9 ps (-13.05 ns)   -172.0 ps (-9.64 ns)
hold, SS    +4.2 ps                 -10.5 ps
setup, FF   -15.6 ps                +54.9 ps
hold, FF    -83.8 ps (-3.79 ns)     -30.5 ps (-6.46 ns)
==========  ======================  ======================

The worst setup paths are the result arbiter's ``acc_out_ready`` into the
accumulator's tail gate copies (-172.0 ps) and head gate copies
(-149.0 ps), the loader's ``head_kind[0]`` into ``write_kv_we[0]``
(-157.1 ps), and the merged ``return_dk_copy[0]`` into ``acc_out_data``
(-107.6 ps). Hold at FF is led by ``g_write[2]``'s data into the
``qrow1`` memory (-30.5 ps) and the accumulator's tail into its head
(-29.4 ps). ``make engine-final`` (12 threads, 379 s) filled the rows
(5,007,340 fillers) and streamed a 665.6 MB GDS with the tile's in it.

Sign-off of engine-30
---------------------

``signoff run signoff/engine.toml --only
equiv,gatesim,rtl,structure,crossings,size,placement,macros,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
-j 8`` ran from a worktree at commit 05296ae, so that the RTL judged is the
layout's, on the finished database (93 minutes;
``runs/excerpts/engine_30_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - structure (7 of 7), equiv (6 of 6), gatesim (24 of 24), rtl (6 of
       6), crossings (8 of 8, the ``hresetn`` entry taken on its reason),
       placement, parasitics, corners (11 of 11), sdc (21 of 21),
       constrained (19 of 19), exceptions (3 of 3)
     - pass
   * - macros
     - every item passes; the check fails only because the pending row for
       run engine-10's tile LEF matched nothing (removed since)
   * - size
     - open: 71,242 cells against 60,000
   * - slack
     - open: setup -172.0 ps at SS (``acc_out_ready`` into the tail gate,
       240 endpoints, 9.03 ns in all), met at TT and FF; hold -10.5 ps at
       SS, -22.9 ps at TT (the accumulator's tail scan links) and
       -30.5 ps at FF (``g_write[2]``'s data into the ``qrow1`` memory,
       850 endpoints, 9.91 ns)
   * - electrical
     - open: slew over 320 ps at 670 pins at SS, 384 at TT and 385 at FF,
       the worst 830.8 ps at ``u_ld_write_gate/u_cell/SE`` on the scan
       enable's net, in both modes
   * - clocks
     - open: clock slew up to 104.7 ps against 60 ps at TT at 7 of 15,828
       clock pins (``u_dq_path/u_stage/lower_sum[31]``); port-register
       skew passes

Routing, drc, lvs, grid, power, ir, levels and goals did not run on
engine-30: a full engine run has never ended on this 47 GB machine, and
the DRC windows alone took the process to 42.7 GB on engine-10. The
function checks of 049585b (design, bench, coverage, mutants) are those
of the sections above.

Three further ``--only`` runs on the same database ran beside one another
and beside ``make cell-checks-engine check-targets-engine``:

- grid (7 of 7) and power (4 of 4) pass, with the engine at 390.3 mW; ir
  is open, static drop on VSS 2.54% against 2% (17.8 mV at
  ``clkdelay_240`` in the south-west corner), VDD within its limit.
- routing fails, 4 of 6 items passing: the shorts item finds 5 shorts of
  signal nets to VDD or VSS on M6 and V6 at the tile edges
  (``net9189``, ``dk1_rdata[120]``, ``kv_read_data[725]`` and
  ``[1222]``), the router's markers; the rules item has no verdict, since
  the kernel killed its eighth strip of the die (14.8 GB) for memory.
- lvs: the kernel killed the sign-off process for memory at 24.8 GB while
  it read the layout.

``--only lvs,levels,bench,goals -j 4`` then ran alone (21 minutes): lvs
fails one of its 7 items, a short joining VDD, VSS, ``dk1_rdata[120]`` and
``kv_read_data[1222]`` through the shorts above; levels is open (the
tile's last whole run, tile-20, says OPEN); bench (16 of 16) and goals
(lane throughput 1) pass. Drc did not run on engine-30.

``make cell-checks-engine`` passes (SLVT 19.6%, at most 12 loads a
register). ``make check-targets-engine`` passes 17 of its 18 items and
fails the routing-layer setting item, which reads the global router's
range (M2 to M8, with M8 at zero capacity) as a setting above M7; its item
on the layout finds no signal shape above M7.
