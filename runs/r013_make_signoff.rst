.. ----------------------------------------------------------------------
.. r013_make_signoff.rst
.. make signoff from an empty build folder, and what stopped the top
.. ----------------------------------------------------------------------

=====================================================================
r013: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
97fcf5e with ``build/`` linked to an empty folder under ``/var/cache``,
started at the beginning of a session, and what it found. The lane was
built, signed off, released and handed off from it. The top stopped at
global routing. Its two causes were fixed and the top was built again
from detailed placement to global routing in the same folder (Section 5).

1. The run
==========

At 16:24, before the top's build began, the clone was brought to commit
1f1e8eb by three commits that change no input of the lane: the top's
detailed placement removes buffers that drive nothing (Section 4), the
hold-by-corner script skips pins on no timed path, and the three top
rows left ``signoff/pending``, since a row with nothing failing under it
fails sign-off. Every lane stage thus ran on the same content as at
97fcf5e. Stage times, eight threads (twelve for routing), with the
four-state runs and then the lane's sign-off run on the machine::

   eq_lane: synth -> 1_synth.v in 49 s
   eq_lane: floorplan -> 2_floorplan.odb in 12 s
   eq_lane: pdn -> 3_pdn.odb in 42 s
   eq_lane: scan_swap -> 4_scan.odb in 38 s
   eq_lane: global_place -> 5_gpl.odb in 243 s
   eq_lane: scan_stitch -> 6_stitch.odb in 27 s
   eq_lane: detail_place -> 7_dpl.odb in 72 s
   eq_lane: cts -> 8_cts.odb in 291 s
   eq_lane: global_route -> 9_grt.odb in 795 s
   eq_lane: shift_hold -> 10_shift_hold.odb in 142 s
   eq_lane: detail_route -> 11_drt.odb in 2657 s
   eq_lane: finish -> final.odb in 120 s
   eq_lane: stream -> final.gds in 12 s
   build-lane: exit 0 in 4700 s
   lantana_eq: synth -> 1_synth.v in 44 s
   lantana_eq: floorplan -> 2_floorplan.odb in 103 s
   lantana_eq: pdn -> 3_pdn.odb in 165 s
   lantana_eq: scan_swap -> 4_scan.odb in 96 s
   lantana_eq: global_place -> 5_gpl.odb in 445 s
   lantana_eq: scan_stitch -> 6_stitch.odb in 34 s
   lantana_eq: detail_place -> 7_dpl.odb in 169 s
   lantana_eq: cts -> 8_cts.odb in 1815 s
   build-top: exit 2 in 3890 s
   signoff-lane: exit 0 in 3890 s
   own-scan-lane: exit 0 in 3890 s
   own-rtl: exit 0 in 8590 s

The lane and its views took 78 minutes (72 in r011). The top's stages up
to the tree took 48 minutes, against 32 in r011, while the lane's
sign-off run shared the machine. The top's global routing stopped with
``[ERROR EST-0104] inconsistent parasitics state`` (Section 4.2), so
``make signoff`` ended with the top unbuilt and no top sign-off run.

2. The lane
===========

The lane's sign-off run gave r009's and r011's figures again (setup
+11.272 ps at SS, hold +2.096 ps in shift mode at FF on ``scan_in[1]``,
19.911 mW)::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The clone has no locked copy of the limits beside it, so the lock check
had nothing to compare there; ``signoff lock`` in the checkout reads
``LOCK PASS``. The lane's scan shift flushed both chains (2,028 and
2,027 cells), and the four-state runs of both levels passed.

Release run of the lane on the same database
(``signoff run signoff/eq_lane.toml --release``, four cores)::

   SIGNOFF PASS eq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Hand-off views of the lane (``flow/stages/handoff.tcl`` for SS, TT and
FF, each in a session of its own, and ``scripts/read_views.py``): all 9
views were read back. The timing of the hand-off netlist, parasitics and
constraints as read back, which is not sign-off::

   corner  mode   setup_wns_ps  hold_wns_ps
   SS      func          11.27        41.51
   SS      shift        870.17        38.43
   TT      func         167.05        23.84
   TT      shift        873.19        19.78
   FF      func         209.88        11.55
   FF      shift        876.51        11.73
   PASS read_views eq_lane: 9 views read back

The hold buffers by corner and mode (``scripts/hold_by_corner.py``) are
r011's to the buffer: worst 1.32% of standard-cell area at FF in
function mode, 2,449 hold buffers of 178.55 um2 in all (4.07%).

3. The hand-off scripts on r011's finished top
===============================================

While the lane was built, the top's hand-off scripts ran for the first
time, on the top that r011 had finished from its routed database (the
one with two SRAM clocks open). Writing the top's abstract and Liberty
took 75 s a corner. The read-back failed::

   FAIL read_views: lantana_eq.spef: 12 drivers without parasitics (first place7083/Y, place7084/Y, place7085/Y), 0 in part

Each of the twelve is a buffer whose output drives nothing. Counted by
stage on r011's top databases: none after global placement, 24 after the
scan stitch (16 BUFx6f from global placement's repair and 8 BUFx12f
long-wire buffers), 24 after detailed placement and after the tree. The
stitch hands each top scan input to a new neighbour, and the buffers on
the old connection stay. The finish stage removes buffers with an
undriven input, not those with no load. Since commit 280cf43 the top's
detailed placement removes every buffer or inverter that drives nothing,
and those that then drive nothing in turn: 37 on r011's stitched top in
a trial, 47 in this run.

``scripts/hold_by_corner.py`` then stopped in its first top session on
``domain error: argument not in valid range``: a buffer on no timed path
reads an infinite arrival, which Tcl takes as a number. With such pins
skipped (commit d2d2886) the top's table ran in 9 minutes at three
threads. On r011's top, whose ports 0 and 4 had no SRAM clock, so that
those SRAMs' input hold paths were not timed, it read at most 0.49% of
standard-cell area (TT, shift mode). That database is not the one to be
released, and the figure stands here only as the script's first run.

4. What stopped the top
=======================

4.1 A scan input 159 ps over its bound after the tree
-----------------------------------------------------

The tree stage's setup repair ended with one endpoint short::

   u_lane3/scan_in[1] (eq_lane)          944.36 1103.55 -159.19 (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path runs from the top's ``scan_in[7]`` on the west edge to lane 3's
first chain cell, some 400 um east, bounded by 884 ps from eq_clk's mean
arrival at the top's registers (482.1 ps at SS in this reading). After
detailed placement one BUFx24 drove the whole wire::

   wire8201/Y (BUFx24_ASAP7_75t_R)        83.2 fF   42.6 ps
   u_lane3/scan_in[1] (eq_lane)                    1441.3 ps slew   477.7 ps

The lane's timing model gives its input pins no slew limit, so slew
repair never looked at that wire, and the tree stage's timing repair
buffered nothing on it. In r011 the same wire had a second load, one of
the buffers that the stitch had left driving nothing, and the repair
put three BUFx6f on it there (+41.5 ps after the tree); with those
buffers removed, the net had one load, and the repair added nothing on it.
Two trials on this run's tree, both read from the top's mean arrival
over every register (121 ps later than the flow's reference, so both
read worse than the flow would):

.. table:: The scan input into lane 3, trials on r013's tree (SS)

   =============================================  ========  ===========
   Trial                                          Slack ps  Added
   =============================================  ========  ===========
   as built                                       -280.3    none
   timing repair again, no buffer removal         -280.3    13 buffers
                                                            elsewhere
   repeaters every 150 um (repair_design)         -123.6    108 on 65
                                                            nets
   repeaters, then timing repair                  -54.6     108 and more
   =============================================  ========  ===========

By the flow's own reference the last trial is some +66 ps. Since commit
292b1f1 the top's detailed placement puts repeaters on every wire longer
than 150 um, ahead of its setup repair; the resizer warns that a length
under 151 um adds wire delay (RSZ-0065).

4.2 Global routing stopped after the clock group trim
-----------------------------------------------------

The trim at global routing ran its three passes, which moved 8, 13 and
3 stages, and the repair after them stopped::

   trim: pass 3 moved 3 stages
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 86 EST-0104

In r011 the third pass moved none, and a pass that moves none ends with
a placement estimate, an incremental route and a global-route estimate,
after which the repair ran. The trim did not settle either: after its
third pass four edge groups stood 25 to 31 ps after their lanes' mean
at SS with no delay stage left to take out, against all within 7 ps in
r011::

   trim: column0_north now 29.7 ps from the lanes' mean at SS
   trim: column0_south now 30.5 ps from the lanes' mean at SS
   trim: column2_north now 25.8 ps from the lanes' mean at SS
   trim: column2_south now 25.1 ps from the lanes' mean at SS

4.3 The tree against r011's
---------------------------

The tree stage placed 296 hold buffers, against 67 in r011, and the
top's eq_clk registers spread from 276.1 to 504.4 ps at SS (r011: 261.2
to 470.6), with the same mean of 440 ps. r011's tree had ports 0 and 4's
SRAM clocks open, so the hold checks at those SRAMs' inputs were not
timed there; in this run every SRAM clock reached eq_clk, as the trim's
check at global routing found in each pass. Which registers make the
later end of the spread was not read.

5. The top again from detailed placement
========================================

The top was built again in the same folder from its scan-stitched
database, with the repeaters of Section 4.1 at detailed placement and,
at global routing, the sequence that ends a pass which moved none after
a last pass that moved stages. The stage scripts ran as ``make`` runs
them, at the pinned thread counts::

   lantana_eq: detail_place -> 7_dpl.odb in 158 s
   lantana_eq: cts -> 8_cts.odb in 1531 s
   lantana_eq: global_route -> 9_grt.odb in 1570 s

Detailed placement removed the same 47 buffers that drove nothing and
put 109 repeaters on 66 nets. After the tree, setup was +10.6 ps and hold
+6.9 ps on placement estimates, with 263 hold buffers; the scan input
into lane 3 had met its bound, and the worst scan input was lane 7's
``scan_in[1]`` at +29.8 ps.

Global routing then ran its repair, so the EST-0104 stop was gone, but
the trim moved the groups further off. Its passes, on global-route
estimates of the clock nets:

.. table:: Trim at global routing, second build (SS, ps from the lanes' mean)

   ==============  ======  =========  ======  =========  ======  ========
   Group           Pass 1  change     Pass 2  change     Pass 3  change
   ==============  ======  =========  ======  =========  ======  ========
   column0         +3.4    0          -17.7   +1         +5.1    0
   column0_north   +22.6   -1         +68.6   -2         +29.8   0
   column0_south   +22.7   -1         +68.3   -2         +30.5   0
   column1         +11.3   -1         -39.7   +2         +6.2    0
   column1_north   +26.9   0          +78.0   0          +78.0   0
   column1_south   +27.8   0          +84.5   0          +84.5   0
   column2         +20.1   -1         -23.1   +1         -1.8    0
   column2_north   +18.7   -1         +64.3   -2         +25.8   0
   column2_south   +18.6   -1         +64.1   -2         +25.1   0
   column3         +16.8   -1         -9.8    0          -9.7    0
   column3_north   -30.4   +1         +41.7   -2         -1.8    0
   column3_south   -30.5   +1         -14.2   +1         +63.4   -3
   ==============  ======  =========  ======  =========  ======  ========

Taking one stage out of column0_north left it 46 ps later, not 22 ps
earlier, and column1's edge groups, which no pass touched, moved 51 and
57 ps later when a stage came out of column1. The same database read on
placement estimates put the column groups within 15 ps of their lanes'
mean and column1's edge groups at +9.2 and +11.7 ps, while the edge
groups of columns 0, 2 and 3, which the trim had stripped, stood 25 to
56 ps early. The repair at global routing then ended with setup +10.1 ps
and hold -5.2 ps at FF: the worst hold path runs inside port 2's
statistics, launched at 270.5 ps and captured at 446.0 ps (FF), and the
repair stopped on it (RSZ-0064).

Global routing's estimate of a clock net that was routed again
incrementally is thus no measure to trim by: in r011 the groups trimmed
there came out some 40 ps early on extraction, and here it moved groups
that nothing had changed. Since commit b5d5572 the clock groups are not
trimmed at global routing: the tree stage trims them on placement
estimates, and the function-mode repair round on extracted parasitics.
The third build below routes the tree of the second build with that
change.

6. The top a third time, from the tree
======================================

Global routing of the second build's tree with no trim (commit b5d5572),
then the shift-mode hold stage and detailed routing, at the pinned
thread counts::

   lantana_eq: global_route -> 9_grt.odb in 1161 s
   lantana_eq: shift_hold -> 10_shift_hold.odb in 244 s

Global routing: 0 overflow, 482,258 um, and after repair, on global-route
estimates::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss           10.0        0.0       42.2        0.0
   tt          112.1        0.0       21.4        0.0
   ff          172.1        0.0       10.1        0.0

Both margins of 10 ps hold at every corner, as in r011 (+10.1 and +10.1).
Hold buffers are 0.70% of the top's standard-cell area (scan shift 0.28%,
port paths 0.18%, function 0.23%). eq_clk reaches the top's 6,494
registers from 256.7 to 479.1 ps at SS (222.4 ps of spread, the lanes'
registers not counted).

Detailed routing started at 19:58. Its first iterations ran while CI's
own run shared the machine. Counting iterations from zero, as the router
does, its violations fell from 13,558 after the 0th to 15 after the 4th
and 13 after the 6th, where they stayed through the 31st, at 21:02. The route was then stopped
unfinished, so that the session could land in its time: the third build
has no routed database, no sign-off run and no hand-off views. All 13 are M5
spacing markers between a sample net and VDD, at y = 217.76 to 217.83 um,
in the north edge band between the port buffers' row (y = 217.89 um) and
the north lanes' outer edge (217.62 um), on ports 0 to 3::

   violation type: Metal Spacing
           srcs: net:lane_smp0_data_63 net:VDD
           bbox = (71.5680, 217.7630) - (71.5920, 217.8330) on Layer M5

No marker lies in the south band, whose buffer row stands at y = 1.62 um.
The port buffers and the grid of r012 had been tried together through
detailed placement only. Read from the database that the route started
from, the VDD shapes at the first marker are an M6 strap along the north
band (y = 217.833 to 218.121 um, the whole die's width) and an M5 strap
piece below it (x = 71.496 to 71.616, y = 217.833 to 218.453 um), next to
the M1 and M2 rails of the buffers' row (y = 217.881 to 217.899 um). The
marker lies right under that M5 piece's lower end, where the sample net
runs down on M5 to the lane's pin. In the south band, which has no marker, the same M5 piece
(x = 71.496 to 71.616 um) ends at y = 1.913 um, 0.247 um from the south
lanes' edge at 2.16 um, where the north piece starts 0.213 um from the
north lanes' edge; the north band's M6 strap is 0.288 um wide, the south
band's 0.032 um. Keeping the band's M5 supply pieces off the lanes'
sample pin columns, or as far from the lane edge as in the south band,
is the first item for the next build.

7. Time
=======

``make signoff`` from an empty folder, by this record's stage times and
r011's where this run did not get so far:

.. table:: make signoff, stage times (minutes)

   ============================================  ========  ==================
   Part                                          Minutes   From
   ============================================  ========  ==================
   lane to GDS and its views                     78        r013
   top to the tree                               48        r013, first build
   top global routing and shift-mode hold        24        r013, third build
   top detailed routing                          53        r011
   function-mode repair round                    about 50  r010
   shift-mode repair round                       about 50  r010
   finish and stream                             4         r010
   top sign-off run                              30        r010
   checks after it                               27        r010
   ============================================  ========  ==================

That is some six hours, over the six-hour aim, with the lane's sign-off
run and other runs beside the top's build. Two changes since cut it: the
lane's sign-off run takes four cores (the top's stages up to the tree
took 33 minutes in r011 and 48 here), and a repair round that changes
nothing routes nothing. Neither has been timed in a whole run yet.

8. Noticed and left alone
=========================

- Why an incrementally routed clock net reads so differently on global
  routes was not found; the trim no longer uses that reading.
- The lane's timing model gives its input pins no slew limit, so the
  top's slew repair cannot see a slow edge at a lane pin. The repeaters
  stand in for a limit on those pins.
- The top delivers 718 lane input pin checks outside the lane's window
  of 10 to 200 ps at the third build's global routing (``eq_rst_n`` up
  to 525.5 ps at SS, some ``ld_pre`` a few picoseconds early at FF), as
  in r011; timing closes through the lane's model.
- The lane's release run had nothing to compare in its lock check, since
  the clone lies away from the locked limits.
