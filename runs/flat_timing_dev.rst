Flat timing on placed data
==========================

``scripts/flat_timing.tcl`` (commit 3c3d935) was first run on the engine's
placed database (``5_place.odb``, placed with ideal clocks and 40 scan
chains) and the tile's clock-tree database (``6_1_cts.odb``), with SPEF
that OpenROAD estimated from placement
(``estimate_parasitics -placement -spef_file``). Its figures describe that
data only.

The flat netlist held 567,410 cells, 88,858 at the top and 59,819 in each
tile. Of its drivers, 3,830 had no parasitics and none of those had a load.
The engine had no clock tree, so ``clk`` reached its registers between 1.4
and 37.9 ns after the port at the slow corner, and the run failed both
clock limits there (37.9 ns of insertion delay, 36.5 ns of skew, worst
setup slack -25.9 ns). At the fast corner ``clk`` showed 30.9 ns and
29.9 ns. ``hclk`` showed 289 ps of insertion delay and 217 ps of skew at
the slow corner, and 143 ps and 112 ps at the fast corner. A corner took 23
to 24 minutes and 12.1 GB, and a run without SPEF took 9 minutes and
5.5 GB.

The first run on routed data was that of run engine-10 with tile-6 (record
"Engine routing", section "Finishing again with distinct names, and flat
timing (run engine-10)").
