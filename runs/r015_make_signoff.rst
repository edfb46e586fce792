.. ----------------------------------------------------------------------
.. r015_make_signoff.rst
.. make signoff from an empty build folder, both levels
.. ----------------------------------------------------------------------

=====================================================================
r015: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
c0232a4 with ``build/`` linked to an empty folder under ``/var/cache``,
started at the beginning of a session, and the hand-off and release
runs made on its databases. It is the first top built with r014's three
fixes: the edge band grid of commit f5b56a7, and the clock tree of
commit 9467834 (Section 2).

1. The run
==========

The run started at 03:22. The clone was moved twice:

- At 04:35 (minute 73), while the top's grid stage ran, it was brought
  to commit 9467834, the clock tree fix of Section 2. That commit
  changes ``flow/lantana_eq/clock.tcl`` alone, an input of the top's
  tree stage and of the stages after it; the lane had been built.
- At 06:34, while the function-mode repair round ran, it was brought to
  commit 46e716c. That commit adds ``scripts/clock_slew.tcl`` and takes
  the three top rows out of ``signoff/pending`` (Section 5); neither is
  an input of any stage.

Every stage therefore ran on the files of 46e716c or on files equal to
them. Stage times, eight threads (twelve for routing), with the
four-state runs, the lane's sign-off run (four cores), its scan shift,
its release run and its hand-off views beside them::

   eq_lane: synth -> 1_synth.v in 50 s
   eq_lane: global_place -> 5_gpl.odb in 240 s
   eq_lane: cts -> 8_cts.odb in 252 s
   eq_lane: global_route -> 9_grt.odb in 597 s
   eq_lane: detail_route -> 11_drt.odb in 2372 s
   eq_lane: finish -> final.odb in 118 s
   build-lane: exit 0 in 4119 s

(Short stages left out; the top's stage times are in Section 4.)

2. The clock tree's edge groups
===============================

r014's top failed the clock slew limit at TT on 133 register clock pins
(106.5 ps against 60). Its record left the cause open. Three trials on
r014's placed top (``7_dpl.odb``) found it and judged the fix at the
tree stage. Each trial ran the tree stage's own steps, up to the tree
and its trims, and then ``scripts/clock_slew.tcl``. That script times
every register, lane and SRAM clock pin at TT alone, with the tree
stage's placement estimate (clock wires on M5). The estimate reads
high: for r014's own tree it gives 206.2 ps, where r014's SPEF gives
106.5 ps, equal to sign-off. So it ranks trees; it does not stand in
for sign-off.

Where the slow pins are
-----------------------

Read on r014's final database (``final.odb``, ``final.spef``):

- 125 of the slow pins are statistics registers of ports 2 and 3. They
  stand in the 8 um channel between lane columns 1 and 2 (x 217 to 222
  um, y 20 to 80 and 140 to 185 um), near the west-edge pins of lanes 2
  and 6 that feed them.
- Column 1's edge groups (``column1_north``, ``column1_south``) held
  those channel registers. Each group also held 9 registers in the
  edge band, at x 110 to 226 um.
- For ``column1_south``, the tree builder took the group's sink region
  as x 118 to 224 um and y 1.5 to 79.5 um::

     [INFO CTS-0023]  Original sink region: [(118303, 1479), (224251, 79520)].

  The middle of that region lies over lane 5. The builder's buffers were
  moved off the lane into the edge band (y 1.1 to 1.6 um), and its leaf
  nets ran 60 to 80 um up the channel, such as
  ``clkbuf_4_11_0_eq_clk_column1_south``: 7 sinks over x 153 to 220 um
  and y 1.2 to 76.5 um.
- The builder had also moved each edge group's root buffer, which the
  flow places at the column's tap in the spine, to the middle of its
  sinks, into the band. Each tap's net then ran 108 um across the lanes
  to both bands: ``eq_clk_tap_2_2_out`` spanned y 1.2 to 218.6 um.
  Lanes 0, 2, 4 and 6, whose clock pins are on those nets, read 64 to
  89 ps at their ``eq_clk`` pins.
- The SRAM clock pins (25 fF each) were driven by BUFx4 cells at the
  tap, 35 to 55 um away. They read 58 to 83 ps.

The fix
-------

The fix is in commit 9467834, ``flow/lantana_eq/clock.tcl``:

- A register beyond the lanes' outer edges goes to a group of its own,
  ``columnN_north_band`` or ``columnN_south_band``. The ``columnN_north``
  and ``columnN_south`` groups then hold only channel registers, and
  their trees stand in the channel. Column 1's channel groups have 136
  and 128 sinks; the band groups have 6 to 11.
- Once the builder has run, each edge group's root goes back to its
  place at the tap. The root then drives the wire to its tree, and the
  tap's net stays in the spine.
- Each SRAM clock buffer is a BUFx12 and stands at the SRAM's clock pin.

.. table:: Clock pin slew at TT on r014's placement, tree stage estimate (ps)

   ==================================  ==========  ==========  ==========
   Tree                                Registers   Lane pins   SRAM pins
   ==================================  ==========  ==========  ==========
   r014's tree stage                   206.2       34 to 66    88 to 121
   band groups apart                   49.5        35 to 93    71 to 105
   and roots back at the tap           49.5        11 to 26    71 to 105
   and SRAM buffers at the pin         49.5        11 to 25    18 to 20
   ==================================  ==========  ==========  ==========

The worst register left is a sample phase register in an edge band
(``phs4_data[5]``). Its group's root at the tap drives 108 um of wire
to the band's tree. The trims of the groups to the lanes' mean ended
within 12 ps at SS, as before. This run's tree stage, on its own
placement (equal to r014's), reads 48.8 ps at worst by the same
estimate. It reads tree skew of 73.5, 57.1 and 47.9 ps at SS, TT and FF,
against r014's 85.7, 84.1 and 89.5 ps.

3. The lane
===========

No input of the lane changed since r014, and its sign-off run gave
r014's figures again (setup +11.272 ps at SS, hold +2.096 ps in shift
mode at FF on ``scan_in[1]``, 19.911 mW, 27,146 cells)::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The release run was made from the checkout, with its ``build/`` linked
to this run's folder, so that the lock is compared (``signoff run
signoff/eq_lane.toml --release -j 3``)::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The hand-off views were written with SS, TT and FF each in a session of
its own (``flow/stages/handoff.tcl``, 56 to 64 s each), then read back
with ``scripts/read_views.py``::

   PASS read_views eq_lane: 9 views read back

The hold buffers by corner and mode (``scripts/hold_by_corner.py``)
are r014's to the buffer: at worst 1.32% of standard-cell area, at FF
in function mode.

4. The top's build
==================

Stage times of the top::

   lantana_eq: synth -> 1_synth.v in 35 s
   lantana_eq: floorplan -> 2_floorplan.odb in 78 s
   lantana_eq: global_place -> 5_gpl.odb in 386 s
   lantana_eq: scan_stitch -> 6_stitch.odb in 23 s
   lantana_eq: detail_place -> 7_dpl.odb in 155 s
   lantana_eq: cts -> 8_cts.odb in 1367 s
   lantana_eq: global_route -> 9_grt.odb in 1084 s
   lantana_eq: shift_hold -> 10_shift_hold.odb in 207 s
   lantana_eq: detail_route -> 11_drt.odb in 3441 s
   lantana_eq: eco func -> 12_eco.odb in 4330 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 4031 s
   lantana_eq: finish -> final.odb in 242 s
   lantana_eq: stream -> final.gds in 29 s
   build-top: exit 0 in 15701 s

The flow's estimates at the tree stage were setup +13.3 ps and hold
+9.6 ps, against r014's +10.6 and +6.9. At global routing after repair
they were +10.1 and +10.0 ps. Detailed routing ended with 0 violations
at its sixth iteration, after 57 minutes (40 in r014).

Two measurements were taken on the routed top ahead of the repair
rounds (``11_drt.odb``):

- ``scripts/clock_slew.tcl`` with the function-mode round's own
  extraction: worst clock pin slew 25.9 ps at TT, none over 60 ps.
  r014 read 106.5 ps.
- The sign-off run's own static analysis from r014, on this database:
  VDD 1.33% and VSS 1.63% at worst, and 0.67 to 1.22% in the edge
  bands. r014 read 17.94% and 16.766%. The instance powers were r014's,
  so this is an estimate and not a sign-off figure.

The function-mode round read -30.0 ps of setup at SS before repair. It
trimmed four clock groups and swapped six launching flops to SLVT, and
then found no setup violation. It added 10 hold buffers. Its detailed
routing stopped twice on a pin without an access point (DRT-1231):

- first on ``counter_value[54]/SE``, when 134 nets were routed again;
- then on ``u_dispatcher.slot_onu[5][17]/SE``, when 113 nets were routed
  again.

The third pass fell from 1,707 violations to 322 by its fifth iteration.
It stayed at 322 through its 64th, and the round wrote its database
with those violations. 147 are shorts and 59 are metal spacing. Many
are clock nets against VDD or VSS on M1 and M2, such as
``clknet_0_mac_clk`` at (1.79, 95.59) um. Those clock nets were not
among the nets routed again. r014's round met no DRT-1231 and ended
clean. The shift-mode round added 3 hold buffers and met DRT-1231 once
more. Its routing ended at 27 violations. The cause has not been found.
The round's checks do not stop on violations left by the router, so
the build went on to the GDS.

5. Where the run stood at the landing
=====================================

The top's build took 262 minutes (178 in r014). The two repair rounds
took 139 minutes of that (72 in r014). At 09:14, 5 hours 52 minutes
after the start, the top's sign-off run was still going, and the session
had to land, so the stop ended the run. The top's sign-off, the
project's checks after it, the top's hand-off views and hold table, and
its release were not run on this database. The run does not close the
block. From what was measured:

- Clock slew and static drop have fixes that hold on the routed top
  (Section 4).
- The ECO rounds' routing leaves 27 violations in the final top. The
  routing and DRC checks would fail on them.
- ``make signoff`` now takes longer than six hours.
