Runs
====

``runs.csv`` holds one row for each implementation run that decided
something. Setup slacks are at the slow corner with 5% OCV and the
specification's uncertainty, on placement parasitics: with ideal clocks up
to placement, with the propagated clock after the clock tree, where hold is
at the fast corner. The overflow column is the global router's total on
placed runs. On routed runs the slacks are on extracted parasitics and the
DRC column holds the router's markers. A cell count marked "(synthesis)" is
the synthesized netlist's.

``signoff.csv`` holds the figures of the last full sign-off run of each
level, written by ``signoff run --record``; ``excerpts/`` keeps short
excerpts of a run's reports.

The records below say what each run showed and what followed.

.. toctree::

   tile_timing
   engine_first_place
   flat_timing_dev
   engine_size
   engine_spine
   engine_routing
   engine_clock
   tile_route
   engine_signoff
   engine_paths
   engine_12
   tile_stage0
   engine_14
   tile_clock_study
   engine_17
   engine_20
   engine_clock_study
   engine_26
   engine_29
   tile_20
   engine_31
   tile_21
   engine_34
   tile_22
