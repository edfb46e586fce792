.. ----------------------------------------------------------------------
.. r016_make_signoff.rst
.. make signoff from an empty build folder, both levels
.. ----------------------------------------------------------------------

=====================================================================
r016: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
10049d3 with ``build/`` linked to an empty folder under ``/var/cache``.
The clone did not move during the run. ``runs/signoff.csv`` is the one
that the run renewed.

1. The change ahead of the run
==============================

Commit 10049d3 runs each detailed routing attempt of a repair round in
a session of its own (``flow/stages/eco_route.tcl``). An attempt that
stops on a pin without an access point (DRT-1231) takes away the wires
of the signal nets around the pin, writes the database and exits; the
next attempt is a new session. It also raises the top's shift-mode hold
margin at global routing to 15 ps, so that the routed shift round has
less to repair.

2. Stage times and verdicts
===========================

From the run's own log::

   build-lane: exit 0 in 1784 s
   build-top: exit 0 in 5023 s
   signoff-lane: exit 0 in 5023 s
   signoff-top: exit 1 in 747 s
   own-rtl: exit 0 in 7554 s
   own-scan-lane: exit 0 in 5770 s
   own-late: exit 0 in 784 s
   own-scan-top: exit 2 in 1531 s

The top's stages::

   lantana_eq: cts -> 8_cts.odb in 558 s
   lantana_eq: global_route -> 9_grt.odb in 530 s
   lantana_eq: shift_hold -> 10_shift_hold.odb in 113 s
   lantana_eq: detail_route -> 11_drt.odb in 1139 s
   lantana_eq: eco func -> 12_eco.odb in 1236 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 972 s
   lantana_eq: finish -> final.odb in 89 s

The whole run took about 2 hours 20 minutes. The stages took a third
to a half of r015's times on the same thread counts, on this session's
machine.

The repair rounds, from their logs::

   eco: 10 cells added, 2 resized or moved, 23 nets touched, 81 routed again with their cells' other nets
   eco: attempt 1 stopped in 294 s on 1 pins without access (u_dispatcher.slot_onu\[1\]\[2\]$_DFFE_PP_/SE)
   eco: attempt 2 routed in 795 s with 0 violations left
   eco: 1 shift-mode hold buffers
   eco: attempt 1 routed in 853 s with 0 violations left

The new session after the stop routed clean. The shift round still
found one endpoint under its 10 ps margin, so it routed once.

Verdicts::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL lantana_eq (not signed off): 26 passed; failed: gatesim, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top passed slack (setup +8.322 ps, hold +12.393 ps), clocks, ir,
routing, lvs and electrical, all of which r014 or r015 had left open or
unmeasured. Its figures: 27,879 synthesized cells, 233.57 mW.

3. What is open
===============

- ``gatesim``: the latency test on the final netlist with seed 2 missed
  one of 64 counter checks (port 2 counter 7 read 1 where the model reads
  0, at 3364.480 ns). The other 21 gate runs passed. The cause has not
  been read.
- ``drc``: 12 markers of rule M8.L.1 (M8 minimum feature length, 40 nm)
  at (215.73, 61.09) um and 11 more near x 215.7 um. The shapes have not
  been read.
- The project's scan shift check of the top did not run: Verilator's
  compile of the lane model failed (``Veq_lane___024root.h:5: error:
  unterminated #ifndef``). The check counts as failed. The cause has not
  been read.

Both sign-off items are rows in ``signoff/pending``. The top's hand-off
views, its hold table and the release run were not made on this
database before the session had to land.
