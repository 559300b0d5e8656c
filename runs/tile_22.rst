Runs tile-22 and tile-23: the tile ECO routed from scratch
==========================================================

Run tile-22
-----------

Run tile-22 is the ECO stage of commit 36db84e (``make tile-eco``, 12
threads with jemalloc) on run tile-20's routed database, as run tile-21
was. Its repairs came out as tile-21's: 67 drivers upsized and 17 slew
buffers on the extracted parasitics, 318 cells added, 78 resized and 36
swapped in Vt, setup +20.4 ps and hold +10.0 ps on the timer's figures.
With every signal wire dropped and the incremental global route's guides,
ten passes routed the tile to no marker (28,512, 7,139, 6,068, 496, 126,
34, 20, 20, 17, 0) in 111 minutes beside other runs, peak 19.0 GB, with
no antenna violation. The stage saved ``6_3_eco_routed.odb`` and then
crashed (signal 11) in ``check_supplies`` in the same session.

The checks, run on the saved database in a new session (the stage split
of commit 499b61c), passed: no marker, no antenna violation, every supply
pin connected, SLVT 19.4%. On the extracted parasitics the tile was far
worse than before the ECO:

=====================  ===================  ====================
Figure                 tile-20 routed       tile-22 ECO
=====================  ===================  ====================
setup, SS              -34.7 ps (-0.74 ns)  -215.6 ps (-7.89 ns)
setup, FF              +153.8 ps            -18.7 ps
hold, FF               -19.2 ps             +6.8 ps
slew pins over 320 ps  77                   108 (worst 954 ps)
=====================  ===================  ====================

The worst path went through ``u_column_buffer/_06274_``, an inverter that
the slew repair had upsized, into the lane select: 348 ps of wire delay on
a net of 55.8 fF, where run tile-20 extracted 15.0 fF. The incremental
global route had routed the changed nets around the congested middle of
the tile:

::

  net                      guides before     guides after ECO   cells
  column[1224]             x 22.2-64.4 um    x 4.6-99.2 um      x 22.1-63.8 um
  net4298                  x 31.9-70.7 um    x 6.8-97.5 um      x 31.7-70.6 um
  u_column_buffer/net3810  x 26.8-78.7 um    x 4.6-99.8 um      x 26.6-78.5 um

Every one of the three is a net whose driver the ECO had changed.

Run tile-23
-----------

Commit 499b61c ran a full global route after the incremental one in the
same session. That global route crashed (signal 11) as it ended, and the
session hung until it was killed. Commit 5b01460 makes the ECO three
stages, each a session of its own: ``tile-eco-repair`` (the repairs, the
wires dropped, ``6_3_eco_repaired.odb``), ``tile-eco-route`` (pin access,
a full global route with the routing stage's settings, antenna repair on
the guides, detailed routing) and ``tile-eco`` (checks, extraction,
timing).

Run tile-23 is that flow at 12 threads on run tile-20's routed database.
The repairs are tile-22's. The full global route ended with no overflow
(440,294 um of wire).
Detailed routing took 30 passes and 2 hours 13 minutes beside other runs
(peak 18.3 GB): 27,264, 7,335, 5,973, 680, 97, 30, 22, 20, 17, 17, 9, 5,
5, then one M3 spacing marker between a column-buffer entry clock and VDD
for 16 passes, then 0. No antenna violation; the checks stage found every
supply pin connected and SLVT at 19.4%. On the extracted parasitics
(figures of the stage's own timer, ``build/tile/reports/6_3_eco*``):

=====================  ===================  ====================  ===================
Figure                 tile-20 routed       tile-22 ECO           tile-23 ECO
=====================  ===================  ====================  ===================
setup, SS              -34.7 ps (-0.74 ns)  -215.6 ps (-7.89 ns)  -16.3 ps (-0.06 ns)
setup, FF              +153.8 ps            -18.7 ps              +141.9 ps
hold, SS               -12.6 ps             +25.3 ps              +25.3 ps
hold, FF               -19.2 ps             +6.8 ps               +6.0 ps
slew pins over 320 ps  77                   108 (worst 954 ps)    86 (worst 384 ps)
router markers         0                    0                     0
=====================  ===================  ====================  ===================

The clock's insertion delay is 223.1 ps mean (197.4 to 261.5 ps) with
64.0 ps of skew at SS. Setup misses at a handful of endpoints (TNS
-55.9 ps): ``in_valid`` into the scalar clock gate (-16.3 ps) and a column
buffer entry into the dot product's ``product_1`` bits (-13.1 ps). The
slew misses are the column buffer's gate inputs (``A2`` pins of its
select gates, up to 384 ps). The repairs were judged on run tile-20's
wires, and routing every net again from scratch moved the parasitics of
the nets that the repairs had not touched; a second round of repairs on
tile-23's own extraction is the next step.

Sign-off of run tile-23
-----------------------

``make tile-final tile-views`` finished the ECO database (60,231 cells,
151,451 fillers, 101.5 MB GDS) and wrote its LEF and views, one corner a
session. ``signoff run signoff/tile.toml --record -j 8`` at commit 832461c
(17 minutes; ``runs/excerpts/tile_23_signoff.txt``) says SIGNOFF OPEN:
24 checks pass, among them routing, drc (36 of 140 windows), lvs,
gatesim, clocks and ir. Slack is open on setup at SS alone, -22.8 ps at 7
endpoints (``in_valid`` into the scalar clock gate's enable), with hold
met at every corner. Electrical is open on slew: 58 pins over 320 ps at
SS, 54 at TT and 81 at FF, worst 383.9 ps at the column buffer's select
gate inputs.
