.. ----------------------------------------------------------------------
.. r014_make_signoff.rst
.. make signoff from an empty build folder, both levels
.. ----------------------------------------------------------------------

=====================================================================
r014: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
639ce20 with ``build/`` linked to an empty folder under ``/var/cache``,
started at the beginning of a session, and the hand-off and release
runs made on its databases.

1. The run
==========

Seven minutes after the start, while the lane's synthesis ran, the clone
was brought to commit 7d18b1f, the edge band fix of Section 2, which
changes the top's power grid and no input of the lane. At 23:21, after
the lane's sign-off run had ended and before the top's global routing,
it was brought to commit fc6e833, which takes the three top rows out of
``signoff/pending`` (Section 5). Every stage therefore ran on the files
of fc6e833 or on files equal to them. Stage times, eight threads (twelve
for routing), with the four-state runs, the lane's sign-off run (four
cores), its scan shift, its release run and its hand-off views beside
them::

   eq_lane: synth -> 1_synth.v in 45 s
   eq_lane: floorplan -> 2_floorplan.odb in 9 s
   eq_lane: pdn -> 3_pdn.odb in 27 s
   eq_lane: scan_swap -> 4_scan.odb in 27 s
   eq_lane: global_place -> 5_gpl.odb in 202 s
   eq_lane: scan_stitch -> 6_stitch.odb in 31 s
   eq_lane: detail_place -> 7_dpl.odb in 91 s
   eq_lane: cts -> 8_cts.odb in 303 s
   eq_lane: global_route -> 9_grt.odb in 602 s
   eq_lane: shift_hold -> 10_shift_hold.odb in 121 s
   eq_lane: detail_route -> 11_drt.odb in 2197 s
   eq_lane: finish -> final.odb in 105 s
   eq_lane: stream -> final.gds in 9 s
   build-lane: exit 0 in 3938 s
   lantana_eq: synth -> 1_synth.v in 36 s
   lantana_eq: floorplan -> 2_floorplan.odb in 78 s
   lantana_eq: pdn -> 3_pdn.odb in 161 s
   lantana_eq: scan_swap -> 4_scan.odb in 69 s
   lantana_eq: global_place -> 5_gpl.odb in 377 s
   lantana_eq: scan_stitch -> 6_stitch.odb in 27 s
   lantana_eq: detail_place -> 7_dpl.odb in 153 s
   lantana_eq: cts -> 8_cts.odb in 1542 s
   lantana_eq: global_route -> 9_grt.odb in 1160 s
   lantana_eq: shift_hold -> 10_shift_hold.odb in 202 s
   lantana_eq: detail_route -> 11_drt.odb in 2414 s
   lantana_eq: eco func -> 12_eco.odb in 2210 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 2071 s
   lantana_eq: finish -> final.odb in 177 s
   lantana_eq: stream -> final.gds in 19 s
   build-top: exit 0 in 10704 s
   signoff-lane: exit 0 in 10704 s
   signoff-top: exit 1 in 2354 s
   own-rtl: exit 0 in 16996 s
   own-scan-lane: exit 0 in 13058 s
   own-late: exit 2 in 1579 s
   own-scan-top: exit 0 in 3933 s

The lane and its views took 66 minutes (78 in r013), the top's build 178
minutes, and its sign-off run 39 minutes. ``signoff-lane`` and
``own-scan-lane`` report the time to their collection, not their own:
the lane's sign-off run itself ended after 1,704 s. ``make signoff``
took 5 hours 10 minutes in all (21:32 to 02:42), within the session.

2. The edge band
================

r013's third build stopped its detailed routing at 13 M5 spacing markers
from the 6th iteration to the 31st, each a sample net of ports 0 to 3
against VDD, all at y 217.763 to 217.833 um::

   violation type: Metal Spacing
   	srcs: net:lane_smp0_data_63 net:VDD
   	bbox = (71.5680, 217.7630) - (71.5920, 217.8330) on Layer M5

The lane's sample pins are M5 stubs 0.024 um wide on its outer edge
(``smp_data[63]`` at x 63.552 to 63.576 um in the lane's abstract, 80.22
to 80.46 um in y). At the north lanes' edge (y 217.62 um) the router
reaches each one through an M4-M5 via on the first M4 track outside the
lane, whose M5 pad ends at 217.763 um, 0.143 um past the edge. The kit's
M5 spacing table asks 0.072 um from a wire wider than 0.025 um, and the
top's M5 supply straps are 0.120 um wide. In the north edge band the
grid's M5 pieces start at the foot of the band's M6 VDD strap, 217.833
um, so a piece over a pin column leaves 0.070 um: 0.002 um short. In
the south band the pieces end 0.247 um from the lanes' edge, and r013
routed it clean.

Fix (commit 7d18b1f, ``flow/lantana_eq/edge_band.tcl``, sourced at the
end of the top's grid): every M5 supply piece that ends within 0.30 um
of a lane's outer edge and lies within 0.10 um of one of the lane's M5
pin columns there is removed, with its vias and their M3 and M4 pads.
The band's rows keep their M1 and M2 rails and the other pieces. In this
run's grid stage::

   pdn: 1032 lane M5 pin columns on the lanes' outer edges, 72 edge band M5 pieces over them removed with their vias

and ``check_supplies`` found every cell pin connected and both grids
whole. A first form that left the pads behind failed that check on 144
M3 pads (``PSM-0038``), on r013's floorplan, before it was landed.

The top's detailed routing in this run then ended clean (twelve
threads)::

   [INFO DRT-0199]   Number of violations = 13581.
   [INFO DRT-0199]   Number of violations = 1549.
   [INFO DRT-0199]   Number of violations = 930.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.

against r013's third build on the same placement and tree, which fell to
15 by its fourth iteration and stayed at 13 from its sixth.

3. The lane
===========

The lane's sign-off run gave r009's, r011's and r013's figures again
(setup +11.272 ps at SS, hold +2.096 ps in shift mode at FF on
``scan_in[1]``, 19.911 mW, 27,146 cells)::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The clone has no locked copy of the limits beside it, so the lock check
had nothing to compare there. The release run was made from the
checkout, with its ``build/`` linked to this run's folder, so that the
lock is compared (``signoff run signoff/eq_lane.toml --release -j 3``)::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The lane's scan shift flushed both chains (2,028 and 2,027 cells), and
the four-state runs of both levels passed. The hand-off views (SS, TT
and FF each in a session of their own, ``flow/stages/handoff.tcl``, then
``scripts/read_views.py``) were all read back::

   PASS read_views eq_lane: 9 views read back

and the hold buffers by corner and mode (``scripts/hold_by_corner.py``)
are r013's to the buffer, worst 1.32% of standard-cell area at FF in
function mode::

   corner  mode    needed  area_um2 share_pct wns_all_ps wns_needed_ps  misses  rounds
   SS      func       618     45.05     1.026      41.51          3.95       0       2
   SS      shift       58      4.23     0.096      17.41          0.04       0       2
   TT      func       658     47.97     1.093      23.84          0.59       0       2
   TT      shift       75      5.47     0.125      10.86          0.02       0       2
   FF      func       797     58.10     1.324      11.55          0.02       0       2
   FF      shift      194     14.14     0.322       6.37          0.00       0       2
   PASS hold_by_corner eq_lane: worst 1.32% of standard-cell area at FF func, limit 8.0%

4. The top's build
==================

The top's stages to global routing gave r013's third build's figures
again, on the flow's estimates:

.. table:: The top by stage (flow estimates, worst corner)

   ================  =========  ========  ========  ==============
   Stage             Setup ps   Hold ps   Cells     Cell area um2
   ================  =========  ========  ========  ==============
   tree              +10.6      +6.9      31,670    4,979.3
   global routing    +10.0      +10.1     31,928    5,001.2
   shift-mode hold   (shift)    +10.3     32,144    5,017.0
   ================  =========  ========  ========  ==============

Detailed routing (Section 2) ended with 0 violations in 40 minutes. The
function-mode repair round read its own extraction of the routed top
before repair::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss           -7.5       -9.6       41.7        0.0
   tt           98.6        0.0       20.4        0.0
   ff          152.8        0.0        1.3        0.0

with two endpoints short at SS, both in the AHB slave's read data
register (``response_data[26]`` by 7.51 ps, ``response_data[20]`` by
2.05 ps). The round trimmed three clock groups on that extraction (the
east column's north and south groups by two stages each, 40.9 and 36.9
ps ahead of the lanes' mean before; column 2 and its south group by one
stage each the other way), swapped three launching flops to SLVT, put 9
buffers on 6 nets for slew, and 44 hold buffers. Its detailed routing of
the 366 nets it touched ended with 0 violations, and the round took 37
minutes. The shift-mode round then read +3.6 ps of hold at FF, under
the flow's 5 ps margin, and added 10 shift-mode hold buffers::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss          850.7        0.0       32.0        0.0
   tt          862.0        0.0       14.9        0.0
   ff          867.9        0.0        3.6        0.0

The shift-mode round took 35 minutes, most of it in the detailed routing
of the 87 nets around its 10 buffers, and the finish stage 3 minutes.

5. The top's sign-off run
=========================

The whole sign-off run of the top, with the lane's report beside it::

   FAIL  ir           0 of 2 items passed, 1101 s
           fail drop/VDD: 17.94 % (at most 2.5), 126 mV at wire8887 (169.83, 1.35)
           fail drop/VSS: 16.766 % (at most 2.5), 117 mV at eq_clk_column1_north_root (171.612, 218.16)
   FAIL  clocks       14 of 16 items passed, 1848 s
           fail slew/func/TT: 106.51 ps (at most 60), gen_port[3].u_statistics.low[8]$_SDFF_PP0_/CLK; 133 of 6686 pins over
           fail slew/shift/TT: 106.51 ps (at most 60), gen_port[3].u_statistics.low[8]$_SDFF_PP0_/CLK; 133 of 6686 pins over
   FAIL  drc          3 of 4 items passed, 2340 s
           fail rule/M8.S.1: 2 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (435.00, 39.53) in lantana_eq, (435.00, 39.52) in lantana_eq; stock blocks have none
   SIGNOFF FAIL lantana_eq (not signed off): 25 passed; failed: ir, drc, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

and its figures: setup +3.561 ps, hold +9.342 ps, 233.63 mW, 31,976
timed endpoints, 5,021.8 um2 of cells, 415,350 um of wire. Slack,
corners, electrical (the port buffer item among its 13), routing, LVS,
crossings, the bench, gate simulation and mutants passed. r010's three
open items are closed: setup at SS, which missed by 7.2 ps there, the
port buffers, and, outside the edge bands, the static drop.

5.1 Static drop in the edge bands
---------------------------------

The analysis's node voltages (``ir/VDD.voltage.csv`` and ``VSS``) put
every node over 2.5% in the edge bands: 8,355 VDD nodes, all in the
south band, and 8,400 VSS nodes, all in the north band, spread over the
whole width. Outside the bands the worst is 8.6 mV on VDD (1.23%, a
clock buffer of column 1) and 11.3 mV on VSS (1.61%, port 0's SRAM).

The grid stage's log gives the cause: 80 warnings a rail, such as::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (6.6960, 1.2160) - (6.8160, 1.2480) on VDD

In the south band the VSS M6 strap runs the whole width (y 1.449 to
1.737 um), but the VDD strap of the same pair (y 1.833 to 2.121 um)
stands only in the channels: over the lanes the generator cut it, for
the lanes' edge at 2.160 um, and put in a 0.032 um sliver at y 1.216 to
1.248 um, too thin for a via to the band's M5 pieces. The north band is
the mirror, with VDD whole and VSS as slivers at y 218.432 to 218.464
um. The band's cells on that rail (960 port buffers, and the tree cells
of column 1's edge groups) draw their current along 0.018 um M2 rails
from the channels, up to 50 um away. r012's analysis spread the top's
power by cell area, so it did not see the bands, and r013 added the port
buffers there. The edge band fix of Section 2 removed only VDD pieces
(36 of 72 in each band), none of them on these rails' M6 path.

The fix is a full-width M6 strap of the missing rail in each band: in
the south band VDD at y 1.089 to 1.377 um, 0.072 um under the VSS strap
and inside the core; in the north band VSS at y 218.193 to 218.481 um.
It is not built in this run.

5.2 Two M8 spacing markers
--------------------------

At (435.00, 39.53) um, the east end of a VSS M8 strap drawn by the
grid's M8 step (y 39.535 to 41.135 um) runs 0.045 um above the M8 pad of
a VSS M8-M9 via (y 39.296 to 39.490 um). The step cuts a strap only
around the other net's vias; a pad of the same net that close must be
joined to the strap or cleared.

5.3 Clock slew at TT
--------------------

The 133 clock pins over 60 ps at TT lie on the leaves of eq_clk's two
column 1 edge groups (``column1_north``, ``column1_south``) and on the
SRAM clock pins. The worst, 106.5 ps, is on a net of 17 statistics
flops at x 218 to 220 um, y 70 to 80 um, driven by ``wire8886``, a
BUFx16f at (169.29, 1.35) um in the south edge band, one of five
buffers (``wire8886`` to ``wire8890``) that the function-mode round's
slew repair put on those groups' leaf nets. The groups' own tree
buffers also stand in the bands, 50 to 90 um from their flops. Where
these groups' sinks are and why their trees grow from the bands has
not been analysed.

6. The project's own checks
===========================

``make signoff`` ends::

   build-lane     passed
   build-top      passed
   signoff-lane   passed
   signoff-top    failed
   own-rtl        passed
   own-scan-lane  passed
   own-late       failed
   own-scan-top   passed

Scan shift flushed both lane chains and all 16 top chains (2,431 to
2,534 cells), and the four-state runs of both levels passed. Hold
buffers take 4.07% of the lane's cell area and 1.09% of the top's, SLVT
cells 4.85% of the lane's cells, 10.28% of the top's and 5.50% flat, and
the 408 bump source points match the top. Two checks failed:

- The IR sum: 18.305% on VDD and 17.119% on VSS against 3%, the top's
  edge band drops of Section 5.1 plus the lane's 0.365% and 0.353%.
- Flat timing's skew: eq_clk reaches the registers from 429.0 to 536.4
  ps at SS (107.4 ps), 342.3 to 448.1 ps at TT (105.8 ps) and 299.8 to
  403.7 ps at FF (103.9 ps), against 100 ps. The latest register at
  every corner is ``gen_port[3].u_statistics.low[8]``, on the slow leaf
  of Section 5.3; the lanes span 438.9 to 481.8 ps at SS. Insertion is
  within 595 ps at every corner.

Flat timing also read the boundary hold between the lanes and the top
at +54.9, +20.9 and +4.9 ps (SS, TT, FF; lane 2's ``dec_data[3]`` into
the decision bank), the sample hold from the adc_clk pins at +61.0,
+37.1 and +25.2 ps, every one of the 960 sample and adc reset ports
through a port buffer of its own, and 7.9 to 16.2 ps from port to lane
pin against the 20 ps allowance.

7. Hand-off and release of the top
==================================

The top's hand-off views, each corner in a session of its own (SS 118 s,
TT 115 s, FF 151 s), were all read back::

   PASS read_views lantana_eq: 9 views read back

The timing of the hand-off netlist, parasitics and constraints as read
back (an estimate: it rests on the lane's and the SRAM's models and on
the flow's extraction)::

   corner  mode   setup_wns_ps  hold_wns_ps
   SS      func           3.40        33.57
   SS      shift        850.70        32.36
   TT      func         107.08        21.07
   TT      shift        862.02        15.04
   FF      func         170.85        10.09
   FF      shift        867.85         9.12

The hold buffers by corner and mode, on the final top timed with the
lane's views (15 minutes at two threads)::

   hold buffers of lantana_eq by corner and mode, from build/lantana_eq/final.odb
   standard-cell area 5021.8 um2, hold buffers 749 of 54.60 um2 (1.087%)
   corner  mode    needed  area_um2 share_pct wns_all_ps wns_needed_ps  misses  rounds
   SS      func        80      5.83     0.116      33.57          0.06       0       2
   SS      shift      284     20.70     0.412      32.46          0.06       0       4
   TT      func       165     12.03     0.240      21.07          0.40       0       4
   TT      shift      372     27.12     0.540      15.55          0.40       0       4
   FF      func       266     19.39     0.386      10.09          0.20       0       4
   FF      shift      445     32.44     0.646       9.34          0.23       0       4
   PASS hold_by_corner lantana_eq: worst 0.65% of standard-cell area at FF shift, limit 8.0%

The top's release run, from the checkout with its ``build/`` linked to
this run's folder (``signoff run signoff/lantana_eq.toml --release -j 4
--out build/signoff_release/lantana_eq``)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 2301 s
   FAIL  clocks       14 of 16 items passed, 2934 s
   PASS  mutants      2 of 2 items passed, 4667 s
   FAIL  drc          3 of 4 items passed, 5546 s
   SIGNOFF FAIL lantana_eq (not signed off): 27 passed; failed: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults

The release run took 92 minutes at four jobs beside the top's sign-off
run and the checks after it. It failed on the same three checks, with
the same figures, and passed the lock and the goals.

8. Time
=======

.. table:: make signoff from an empty folder, r014 (minutes)

   ============================================  ========
   Part                                          Minutes
   ============================================  ========
   lane to GDS and its views                     66
   top to the tree                               41
   top global routing and shift-mode hold        23
   top detailed routing                          40
   function-mode repair round                    37
   shift-mode repair round                       35
   finish and stream                             3
   top sign-off run                              39
   checks after it                               26
   ============================================  ========

The lane's sign-off run, its scan shift, the four-state runs, the lane's
release run and its hand-off views ran beside the top's build; the top's
scan shift ran beside its sign-off run, and the top's release run, views
and hold table beside the top's sign-off run and the checks after it.

9. Noticed and left alone
=========================

- The top's grid stage does not repeat exactly. From the same floorplan
  (the two DEFs are equal) and the same script, r013's run left a VSS M6
  sliver in the north band at y 218.240 um, this run's at y 218.432 um,
  and a trial at four threads at y 218.240 um again; the M8 step then
  counts 46 or 47 supply pairs, with the same 36 M8 straps. The thread
  count may be the cause; it was not looked for.
- The function-mode round's slew repair placed buffers on clock nets of
  the column 1 edge groups in the south edge band (Section 5.3).
- The top delivers 671 lane input pin checks outside the lane's window
  of 10 to 200 ps before the function-mode round (``eq_rst_n`` up to
  487.0 ps at SS, some ``ld_*`` up to 11 ps early at FF); timing closes
  through the lane's model.
- runs/signoff.csv was renewed by both sign-off runs in the clone and
  copied back.

10. The grid after the run
==========================

Two of the three sign-off failures lie in the top's grid, and the grid
stage was changed after the run (commit f5b56a7), judged on r014's
floorplan at the grid stage and by an IR estimate. No top has been
placed, routed or signed off on it.

- Each edge band gets one full-width M6 strap of the rail that the
  pattern cuts over the lanes: VDD in the south band, 0.160 um wide at y
  1.089 to 1.249 um, and VSS in the north band, 0.288 um wide at y
  218.313 to 218.601 um. The generator drops a strap that comes within
  0.144 um of the other net's strap, so the south one is the widest
  that fits between the core's edge and that limit. The grid stage then
  reports no ``PDN-0110`` (160 before), and the straps take 48 and 85
  M5-M6 vias and 45 and 44 M6-M9 stacks.
- The edge band step of Section 2 moves a band piece east by the
  smallest multiple of 0.048 um that clears the pin columns by 0.10 um,
  with its vias and pads, instead of removing it; each moved via is
  checked to land on its rail or strap. On r014's floorplan all 72
  pieces move, by 0.048 to 0.384 um, and none is removed.
- An M8 strap that passes within 0.3 um of an M8 via pad of its own net
  is joined to it: 70 such gaps on r014's floorplan, the one with the
  two markers among them. The deck had sampled 194 of 968 windows.

The grid stage ends with every cell pin connected and both grids whole.
The IR estimate took a copy of r014's routed top, replaced the band's
supply stacks by those of the new grid stage and added the two straps
with their stacks, and ran the sign-off run's own static analysis on it
(the same per-instance power, resistances and sources):

.. table:: IR estimate on a copy of r014's top with the new band grid (% of 0.7 V)

   ==============  ==============  ==============
   Region          VDD             VSS
   ==============  ==============  ==============
   south band      1.12            1.53
   north band      1.17            0.96
   whole net       1.34            1.64
   r014 sign-off   17.94           16.766
   ==============  ==============  ==============

With the straps alone, before the pieces were moved, the band's VDD read
4.86%: the removed pieces had left the band's VDD rails gaps of up to
32.3 um between M5 pieces (16.4 um now). The estimate is not a sign-off
figure: the copy was not routed again, and signal wires stand over the
new shapes in it. The router has not yet met the moved pieces or the new
straps.

The third failure, clock slew at TT on column 1's edge groups, and the
flat skew that comes with it, have no fix yet.
