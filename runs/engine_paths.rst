Engine paths after the tree (run engine-11)
===========================================

A reading of run engine-11's failing setup and hold paths, on the database
after the clock tree (``6_1_cts.odb``, placement parasitics) and after global
routing (``6_2_global_route.odb``, global-route parasitics), at SS for setup
and FF for hold. Sessions opened the databases as the stages do and matched
the stages' worst slack (-309.5 and -399.4 ps). 490 endpoints fail after the
tree and 702 after global routing; the merge tree's pair adders are 338 and
356 of them. Figures are "after the tree / after global routing".

Loader head-gate enable: -309.5 / -399.4 ps
-------------------------------------------

``u_loader/u_port/head_valid`` launches at 680.1 / 753.1 ps (three balancing
buffers down its tap) and the gate ``u_head_gate/u_cell`` captures at
633.0 / 683.5 ps; the gate's setup is 123.6 ps, since its enable slews
488 ps. The two ends are 332 um apart, but the path runs 1,016 um: out to the
loader's core, which the placer put in the spine beside the feeders'
read-ahead registers (196 / 226 ps), through the pop logic (160 ps), back to
the port (224 / 268 ps), through the head-load logic (87 ps) and 275 um of
enable wire (223 / 213 ps). ``u_cell`` gates only eight head flags; its two
copies from the tree stage's split (128 data registers each) read -121.8 /
-183.8 and -96.8 / -149.8 ps. Placement timed this path with ideal clocks at
+100 ps.

Fixes, by the slack they buy: keep the loader and the feeders' read-ahead
registers together at the operand port in placement (a region in global
placement; estimated +250 to +350 ps, not measured); merge a region's part
of a split gate with few registers into the nearest copy (about +190 ps);
``repair_design`` again after the tree stage's ``repair_timing`` (the
enable's 491 ps slew); clock ``head_valid`` ahead of its balancing buffers
(at most 50 to 100 ps, bounded by its own input's slack).

Write-group gate enables: -151.2 / -196.0 ps
--------------------------------------------

``g_write[7]``'s enable is ``loader_write_pending`` ORed with a reset copy;
synthesis merged the four groups' terms into one gate a band, placed beside
the reset copies ``u_reset_clk/g_logic[12]`` and ``[13]`` at the west end,
so the enable runs 180 um west and back east along the north band through
six buffers (548 um apart, 914 um of wire). A trial in memory that moved
those reset copies and gates beside ``head_valid`` and buffered again read
+12.1 ps for ``g_write[7]`` (from -151.2), +111 for ``g_write[5]`` and +206
for ``g_write[6]``; the moved copies' clocks were not rebuilt, so their own
paths in the trial are not figures.

Fixes: place the two reset copies with the loader group; or keep each
group's OR apart in the RTL; or per-band enable registers loaded from
``head_valid``'s next state, the reset ORed after the register, as the merge
tree's enable now is.

Tile outputs into the pair adders: -133.6 / -219.4 ps
-----------------------------------------------------

``u_tile5``'s clock pin is at 438.2 ps and its output arc 382.7 ps, so its
data leaves the pin at 820.9 ps; the first stage's register captures at
671.7 ps. 146 ps go to the 178 um from the pin to the adder and 640 ps to the
first stage's logic (compare, order, align, add). Lane 0's pair adders sit
south of the south tile row (y 74 to 98 um), since lane 0's tile outputs
also feed the dV, dK, P and dS write data; lanes 1 to 3 sit in the spine and
still fail by 55 to 82 ps (70 to 98 after global routing) with about 700 ps
of cells. The later stages have 166 ps or more to spare.

Fixes: four-stage pair adders with a register after the operand order and
no carry register after them (latency 13 unchanged, order of sums
unchanged; estimated +300 ps, about 624 more flops); or the first stage's
registers clocked about 90 ps later (a trial: lanes 1 to 3 pass, lane 0 at
-32 to -41 ps, TNS -23.9 to -5.8 ns, hold into the stage down to -37 ps);
keep lane 0's pair adders in the spine.

Hold after global routing
-------------------------

839 endpoints fail at FF on global-route parasitics (684 data, 106 scan,
49 memory write data), down to -40.9 ps; each of the ten worst met after the
tree (+9.5 to +16.0 ps). The capture branches slowed by 80 to 110 ps and
the launch branches by 30 to 50 ps from the tree's M6 wire estimate to the
global router's M4 to M7 wires. Seven of the ten are scan hops between
neighbours on different gate copies or taps. Fixes: hold repair on
global-route parasitics with an incremental route; keep the long node and
tap nets on M6 and M7 so that the estimate holds; stitch the chains by
clock tap after the tree.

Also failing after global routing, not read further: ``u_tile0``'s scalar
inputs (-255.4 ps; the scalar register is placed 854 um from tile 0),
``u_acc/acc_out_data`` (-190.8 ps) and ``write_kv_we[5]`` (-143.2 ps).
