Run tile-20: the tile routed again on a new machine
===================================================

The machine that held run tile-16 was replaced with its build folder, so
the tile was built again from the committed flow (tile flow of a2f65c0,
RTL of 1737518, which no later commit changes): synthesis to the clock
stage at 8 threads, the routing stage at 12 threads with jemalloc. The
clock stage came out as tile-16's (58,396 cells, 8,139.6 um2, -14.7 ps
setup and +10.0 ps hold at FF after its repair on global-route
parasitics). The routing stage did not repeat tile-16's passes, so the run
has a number of its own.

Routing
-------

The stage took 103 minutes (6,208 s) with a peak of 18.8 GB, beside run
engine-29 at 3 threads. Ten passes left 27,362, 7,057, 6,053, 513, 112, 29,
6, 5, 5 and 0 markers, with no overflow and no antenna violation. On
extracted parasitics:

======================  ====================  ====================
Figure                  tile-16               tile-20
======================  ====================  ====================
setup at SS             -31.6 ps (-0.55 ns)   -34.7 ps (-0.74 ns)
setup at FF             +157.1 ps             +153.8 ps
hold at SS              -12.6 ps              -12.6 ps
hold at FF              -19.6 ps              -19.2 ps (-0.02 ns)
======================  ====================  ====================

Finishing from the routed database (``make TILE_FINAL_FROM=route
tile-views``) gave 59,913 cells and 152,771 fillers, a 101.3 MB GDS and
the four views, a corner to a session. ``doc/tile_final.png`` is its
picture.

Sign-off and own checks
-----------------------

``signoff run signoff/tile.toml --record -j 4`` (29 minutes, beside
engine-30) says SIGNOFF OPEN: 24 checks pass, among them drc, lvs,
routing, clocks (clock slew 57.3 ps against 60 ps, port-register skew
24.4 ps), gatesim, equiv, rtl, mutants, bench and ir; slack and
electrical are open on ``signoff/pending``
(``runs/excerpts/tile_20_signoff.txt``):

- setup -34.7 ps at SS (a column buffer entry into
  ``u_dot/quad_maximum_1[8]``, 50 endpoints, 0.75 ns in all), met at TT
  and FF;
- hold -13.0 ps at FF, -9.6 ps at TT and -6.0 ps at SS, from ``scan_in[0]``
  into ``reset_n_registered``'s scan input (2 endpoints at FF);
- slew over 320 ps at 61 pins at SS, 17 at TT and 31 at FF, worst
  476.4 ps at ``u_column_buffer/place3497/A``.

``make cell-checks-tile`` passes (SLVT 19.4%, at most 19 loads a
register) and ``make check-targets-tile`` passes its 12 checks. ``make
stage-slack-tile`` fails as on tile-16: stage 1 -34.7 ps, stage 8
+107.7 ps, a spread of 142.3 ps against 90 ps
(``runs/excerpts/tile_20_stages.txt``). The ECO stage was not run on this
database: on tile-16 its detailed routing stopped twice at a pin without an
access point (``runs/tile_clock_study.rst``).
