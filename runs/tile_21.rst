Run tile-21: the tile ECO with every wire routed again
======================================================

Run tile-21 is the ECO stage (``make tile-eco``, flow of 36db84e less its
save before the checks, 12 threads with jemalloc) on run tile-20's routed
database (RTL 1737518). Figures are from the stage's log
(``build/tile/logs/6_3_eco.log``).

Before the ECO, on extracted parasitics: setup -34.7 ps at SS (TNS
-0.74 ns), hold -12.6 ps at SS and -19.2 ps at FF; the stage's own count
found 77 slew pins over 320 ps.

Repairs
-------

- Far clock sinks: two leaf buffers had one far sink each. Both were left
  on their leaves, since ``insert_buffer`` with one load pin ignores
  ``-net`` and would only add a stage before the pin.
- Slew on the extracted parasitics, with the limit less the ECO's 20%
  margin (256 ps): 60, 15 and 9 nets over it in three rounds; 67 drivers
  given the next drive strength of their function and Vt, 17 buffers
  beside drivers that had none. Then ``repair_design`` on its own estimate
  found 20 slew violations and added 12 buffers.
- Setup: 59 endpoints, to +20.4 ps at SS on the timer's figures (82 cells
  resized, 2 pin swaps).
- Hold: 289 endpoints, from -19.2 ps (``reset_n_registered``'s scan input)
  to +10.0 ps with 289 hold buffers.
- In all 318 cells added, 78 resized and 36 swapped in Vt; placement legal
  with 396 changed cells.

Routing
-------

The stage dropped the wires of all 58,620 signal nets, kept the global
route's guides, repaired antennas on them and routed in detail: ten passes
left 28,512, 7,139, 6,068, 496, 126, 34, 20, 20, 17 and 0 markers in 88
minutes 29 seconds, with a peak of 19.0 GB, and the antenna check found no
violation. Run tile-16's ECO, which kept most wires, had stopped twice at a
pin without an access point (DRT-1231); this one did not.

The session then crashed (signal 11, in a Tcl command lookup) in the
checks after routing, before it saved the database, so the routing was
lost and there are no extracted figures, views or sign-off verdict for
the repaired tile. The stage now saves ``6_3_eco_routed.odb`` as soon as
routing ends. The cause of the crash was not found; an earlier attempt of
the same session had crashed in the slew repair's loop while it queried
the timer's pins, which the stage now finds in the database instead.

Not run again: a second run of the stage takes about 95 minutes, which
did not fit before this stop.
