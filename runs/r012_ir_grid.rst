.. ----------------------------------------------------------------------
.. r012_ir_grid.rst
.. Where the top's static drop accrues, and a new grid
.. ----------------------------------------------------------------------

=====================================================
r012: where the top's static drop accrues, a new grid
=====================================================

r010's top missed the static drop limit on VSS: 2.568% against the
top's share of 2.5%, with 1.834% on VDD, at 232.0 mW. On r007's grid
r008 had read 1.973% and 1.338% at the same power. This record traces
the drop from the pads to the worst lane, tests the causes, and gives
the top a new grid (``flow/lantana_eq/pdn.tcl``), measured on a placed
top. The grid has not been routed or judged by sign-off yet.

1. The measure
==============

Sign-off's ir check cannot judge a placed top. Run with ``--only ir``
on a copy of the top's configuration that named a placed database, it
stops in the power measurement that the check needs::

   ERROR ir           0 of 1 items passed, 160 s
           error run: extraction found no routed net; see .../parasitics/SS.log

The drop was therefore measured with OpenROAD's ``analyze_power_grid``
on the model that the check describes: the kit's resistances (0.401 ohm
a square on M7 to M9, 6.3 ohm a V8 cut), the sources of the ``[power]``
section, each lane at its own run's 19.911 mW, each SRAM at 3 mW, and
the rest of r010's 231.99 mW shared among the top's cells by area.
``scripts/ir_map.py`` runs that analysis, then solves every node of the
exported grid in ngspice to draw the map of Section 5.

The database is the top at commit be4c600, taken by the stage scripts
through detailed placement against stand-in lane views (real outline and
supply pins, placed but unrouted lane). Each grid below replaced the
supply wires of that one database, so only the grid differs.

The measure was compared with sign-off on the two grids that sign-off
has judged:

.. table:: Drop by sign-off and by this measure (% of 0.7 V)

   ==============  ==================  ==================  ===============
   Grid            Sign-off VDD / VSS  Here VDD / VSS      Sign-off run
   ==============  ==================  ==================  ===============
   r010            1.834 / 2.568       1.804 / 2.491       r010
   r007            1.338 / 1.973       1.332 / 1.403       r008
   ==============  ==================  ==================  ===============

On r010's grid the measure reads 0.03 and 0.08 points low, and it puts
the worst VSS point where sign-off did, on ``u_lane7`` at (381.288,
43.227) um. On r007's grid VDD agrees, but VSS reads 0.57 points lower
than r008's sign-off run. That run's database carried the M8 short
between VDD and VSS and was built against r006's lane, and neither was
rebuilt here, so the gap is not explained. The figures below are this
measure's. Sign-off is expected to read them up to 0.08 points higher.

2. How the solver sees a lane
=============================

The solver gives a lane's whole current to one terminal node, tied by
1 mohm links to the centre and both ends of each of the lane's 15 M6
pins of the net, 45 points in all. The top's drop therefore includes
the lane pin from those points to the nearest stack. A pin is 0.288 um
of M6, 1.32 ohm/um, so every micrometre from the centre of a lane to a
stack of its net costs about 0.8 mV at the 0.6 mA that each point
carries.

3. Where the drop accrues on r010's grid
========================================

The grid's nodes were solved in ngspice and the path of largest
current was followed from the worst lane's terminal to its pad. The
drop along it, by segment:

.. table:: Drop along the worst path, by segment (mV)

   ===================  =========  =========  =========  =========
   Segment              VSS r010   VSS r012   VDD r010   VDD r012
   ===================  =========  =========  =========  =========
   lane                 u_lane7    u_lane6    u_lane0    u_lane0
   M6 lane pin          1.17       1.95       9.59       2.65
   V6 (M6 to M7)        0.14       0.08       0.05       0.07
   V7 (M7 to M8)        1.11       0.63       0.38       0.55
   V8 (M8 to M9)        1.73       1.07       0.44       0.72
   M8 straps            5.15       3.42       0.00       3.43
   M9 straps            8.33       2.98       2.69       0.89
   at the terminal      17.63      10.13      13.14      8.30
   ===================  =========  =========  =========  =========

At the lanes' terminals the ngspice solve reads 0.2 mV (VSS) and 0.5 mV
(VDD) above ``analyze_power_grid``. On VDD it reads up to 3.2 mV higher
at some cells in the spine, which was not explained, so every other
figure in this record is ``analyze_power_grid``'s.

On r010's grid the VSS current of lane 7 leaves the lane's north pin row
through the stack under the M9 strap at x = 380.864 um, which no
pad feeds, climbs 8 um of M9 into the spine, runs 32 um west along the
spine's M8 strap at y = 90.8 um, and reaches the pad at (350, 100) um
down the strap at x = 348.464 um. The lane row's own M8 VSS straps carry
almost nothing, because they are cut around every VDD stack. On VDD the
current of lane 0 runs 13.4 um along the lane's M6 pin to the strap at
x = 71.264 um, for the same reason.

The causes were tested one at a time on the floorplan database with the
lanes and SRAMs alone (183 mW), so that only the grid changes:

.. table:: Drop by cause, lanes and SRAMs only (% of 0.7 V)

   =================================================  =======  =======
   Grid                                               VDD      VSS
   =================================================  =======  =======
   r007: M8 straps uncut, stacks as wide as M9        1.060    1.361
   r007 with stacks at most four cuts wide            1.200    1.475
   r010 without the four-cut limit                    1.598    2.335
   r010: M8 cut around the other net, four cuts       1.747    2.409
   =================================================  =======  =======

The M8 cuts account for 0.55 points of VDD and 0.93 of VSS, the
four-cut stacks for 0.07 to 0.14. r010's cut code left 2,240 gaps, one
at every stack of the other net within 0.8 um of a strap. The south
row's VSS straps lie 0.32 um from the lanes' VDD pins and the north
row's straps lie right over the pin pairs, so nearly every piece of
strap in the lane rows spans a single M9 strap and joins nothing.

The bump pattern sets where the worst point lies:

- A 16 um pad covers one or two M9 straps at a 10.8 um pitch. Five of
  the eight VSS pad columns (x = 100, 200, 250, 350 and 400 um) and five
  of the nine VDD columns feed a single strap.
- The south lane row holds one VSS pad row (y = 50 um) and two VDD
  rows, the north row the reverse, so VSS is worst in the south and VDD
  in the north.
- The last VSS pad column stands at x = 400 um, 31 um inside lane 7's
  east edge, the last VDD column at 425 um. Lane 7 is the worst VSS lane,
  lane 0 the worst VDD lane.

A pattern centred on the die would move the pads by 5.2 um in x and
2.6 um in y. It does not change the rows that each lane sees, and it
was not pursued.

4. The new grid
===============

The grid keeps the rails, the M5 and M6 straps, the SRAM grid and the
bump pattern, and changes three things:

- The M9 straps follow the bump grid: VDD at x = 10k um, VSS at
  x = 10k + 5 um, 1.6 um wide, so every pad lies over two straps of its
  net, 5 um either side of its centre.
- Each M8 strap lies in the middle of a band between two pairs of M6
  straps, the lanes' pins or the top's own, found from the database.
  The 36 straps alternate VSS and VDD, are 1.6 um wide and pass 1.58 um
  or more from the other net's stacks, so they run the width of every
  lane uncut. They are still cut in the channels, where the top's straps
  and the lanes' pins are out of step: 280 gaps against 2,240, each
  0.8 um clear of the stack.
- Stacks from M6 to M9 are at most three cuts wide. Their M7 pads are
  0.516 um wide, within the 0.64 um M7 limit.

The stage's own lines::

   pdn: 45 M6 pairs, 36 M8 straps between them, cut around 280 vias of the other net
   supplies: every cell pin connected, VDD and VSS grids whole

The grid uses less M7 than r010's. In the pdn stage's database the
supply shapes on M7 cover 742.5 um2 (r010 887.8 um2) and touch 751 of
the 6,868 vertical M7 tracks (r010 857).

The source points were written again by ``scripts/bump_sources.py`` from
the pdn stage's database, 408 against r010's 288, and the check then
reads::

   PASS bump_sources: 408 source points in signoff/lantana_eq.toml match build/lantana_eq/3_pdn.odb

With one point moved by 0.5 um in a copy of the configuration it reads
``FAIL bump_sources: the sources in ... differ from the straps in
build/lantana_eq/3_pdn.odb``.

5. Results
==========

The drop of each lane and the worst SRAM and cell, on the same placed
top at 231.99 mW:

.. table:: Drop by instance, r010's grid against r012's (% of 0.7 V)

   ==============  =========  =========  =========  =========
   Instance        VDD r010   VDD r012   VSS r010   VSS r012
   ==============  =========  =========  =========  =========
   u_lane0         1.804      1.087      0.838      0.818
   u_lane1         1.220      1.046      2.029      1.058
   u_lane2         1.342      0.842      2.261      1.112
   u_lane3         1.547      0.690      2.347      1.087
   u_lane4         1.632      1.041      1.294      1.147
   u_lane5         1.025      0.967      2.242      1.284
   u_lane6         1.122      0.751      2.408      1.400
   u_lane7         1.253      0.594      2.491      1.389
   worst SRAM      1.095      0.811      1.552      1.131
   worst cell      1.612      1.178      2.319      1.457
   ==============  =========  =========  =========  =========

The worst points of the new grid are cells: on VDD ``phs0_valid`` at the
north edge's west end (5.211, 217.890) um, on VSS a statistics register
in the spine at (171.261, 127.440) um. Their figures rest on the share
of the top's power by cell area.

.. table:: Worst drop per rail (% of 0.7 V)

   ==========================================  =========  =========
   Figure                                      VDD        VSS
   ==========================================  =========  =========
   r010, sign-off                              1.834      2.568
   r010's grid, this measure                   1.804      2.491
   r012's grid, this measure                   1.178      1.457
   r012's grid, with r010's offset             1.21       1.54
   lane's own drop (r010)                      0.365      0.353
   sum, expected                               1.57       1.89
   ==========================================  =========  =========

The lane's own drop is r010's IR sum less the top's figure. Both rails
now keep about 1 point of margin below the top's 2.5%, and the sums
stay below 3%.

.. figure:: ../doc/images/lantana_eq_ir_vss.png

   VSS drop over the die, r010's grid above and r012's below, from
   0 (dark blue) to 17.6 mV (red) on one scale. Each pixel is 0.5 um
   and shows the worst node under it.

The picture was drawn by::

   python3 scripts/ir_map.py --net VSS --png doc/images/lantana_eq_ir_vss.png \
     r010=R010.odb:R010.toml r012=R012.odb:signoff/lantana_eq.toml

with each panel's placed database and its configuration's sources, and
it read::

   ir_map: r010 VSS worst 17.63 mV (2.519%), analyze_power_grid 17.40 mV, 411261 nodes
   ir_map: r012 VSS worst 10.35 mV (1.478%), analyze_power_grid 10.20 mV, 416513 nodes

6. Checks and what was not checked
==================================

A check of the pdn stage's database found no via or wire of one net
overlapping a shape of the other on M6 to M9 and V6 to V8, the lanes'
M6 pins included, and no VDD and VSS shapes on M8 or M9 closer than the
technology LEF's spacing table. Run on r007's grid, the same check finds
the 1,112 overlapping vias on M8 that sign-off reported in r008. The
via cut pitches above M6 are r010's.

Not run or not checked:

- routing, DRC, LVS and the ir check of sign-off, which need the top
  routed on this grid. The deck's V6 and V8 spacing and the M8 spacing
  between the straps and the stacks' pads are checked only against the
  technology LEF.
- power from the workload. The top's cells share their power by area,
  so the worst cell's figure is an estimate, and the lanes' figures
  rest on the lane's own run.
- global routing and timing on the new grid. The grid takes fewer M7
  tracks than r010's, so no loss is expected there.
- the gap on VSS between this measure and r008's sign-off run.
