.. ----------------------------------------------------------------------
.. r007_top_route.rst
.. The top against the signed-off lane: clock tree and global routing
.. ----------------------------------------------------------------------

=====================================================
r007: top level to global routing against r006's lane
=====================================================

The top was placed and given its clock trees against the views of the
signed-off lane (r006), with the flow at commit 5b1f67b (four threads,
eight for routing). Its global routing did not finish in this session.

Own checks on this run's databases: the scan shift simulation flushed all
16 top chains through the lanes (2,423 or 2,424 cells each, in Icarus,
on the clock-tree database of the first stitch, before each
chain's last register was moved next to its port, which changes no
length); hold buffers are 0.15% of the top's cell area and SLVT 7.53% of
its cells (5.02% flat with eight lanes); the early sign-off run on the
placed top passes lock, placement (taps), sdc, constrained and
exceptions.

Fixes that this run carries
===========================

- Scan order (r005 missed setup by 598 ps on ``scan_out[7]`` in function
  mode): each top chain now runs through its lane chain first and then
  through the top's eq_clk, hclk and mac_clk registers, so a top register
  drives every scan_out port. The chain report shows 16 chains, each a
  lane chain followed by 396 eq_clk registers, and one hclk and one
  mac_clk segment of their own.
- Sample hold (r005 missed hold by 103 ps at the lane sample pins): the
  lane now delays its samples behind its input buffers (r006).

Clock tree
==========

After the tree the flow reads, on placement estimates, setup +7.1 ps at
SS and hold +8.4 ps at FF (``8_cts.corners.rpt``)::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss            7.1        0.0       45.5        0.0
   ff          177.4        0.0        8.4        0.0

Hold buffers are 0.15% of the top's cell area (99 cells). SLVT is 7.5% of
the cells. The SRAM clocks lead their launching registers by 43.4 to
57.1 ps at FF. eq_clk from the corner pin to every register
(``8_cts_tree.chip_clock.rpt``)::

   corner group      min_ps  mean_ps   max_ps  skew_ps    sinks
   ss     top         397.1    438.3    515.3    118.3     6352
   ss     lanes       407.6    424.1    440.6     33.0       16
   tt     all         324.5    356.2    422.2     97.7     6368
   ff     all         288.9    315.1    376.0     87.1     6368

Insertion stays within 595 ps; skew misses 100 ps at SS. A listing of every
top register's arrival at SS shows that 98% of them lie within 66 ps (first
to 99th percentile), and that the tail is 40 registers at the die's edges,
40 to 95 ps after the median: the phase registers of ports 0, 4 and 7,
which stand next to the phase ports at the north and south edges, and the
AHB bridge's eq_clk side and the reset synchronizer next to the west edge.
The column trees reach them over 60 to 80 um from the spine. These are
also port registers, which sign-off holds to 44 ps of the mean. The fix is
a branch of their own for each edge group, balanced like the columns; it
has not been built.

Global routing
==============

The first global route overflowed and was still in its extra iterations
after 27 of 50. A trial route of the same database with five iterations
reported::

   Total          4155892        717083           17.25%             5 /  0 / 768

on M2, M4 and M6, the horizontal layers. Of the 707 congested gcells, 175
belonged to one net: scan chain 12 ended on a phase register at the north
edge, and the repair buffers on its scan_out wire crossed lane 1, where
only M7 runs. Each top chain now ends on its register nearest the
scan_out port (commit 5b1f67b). The rest lie in the spine between x = 180
and 220 um and y = 80 and 130 um, over and beside the SRAM of port 5
(x = 194.9 to 211.6 um), where M6 is the only horizontal layer over the
SRAM. The capacity there is 6 tracks a gcell against a demand of 7. A trial
route of the clock-tree database with the scan fix, with 0.15 in place of
0.25 on M2, M4 and M6 and twenty iterations, ended with 4::

   Total          4404822        714456           16.22%             2 /  0 /  4

The top's route settings (``flow/lantana_eq/route.tcl``) now set that
reduction. The stage then stopped on an undefined ``split_fanout``, whose
settings lived in the lane's clock settings alone; the route settings now
give the lane's values (commit 9873230). The global routing stage was
started again from the clock-tree database with these settings, by the
stage scripts directly (the lane's stamps were left alone), and ended
with no overflow after 14 extra iterations::

   Total          4404822        712606           16.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 477188 um

Timing on global-route estimates, before repair, was -159.9 ps at SS on
508 endpoints; after repair and three broadcast-net splits
(``9_grt.corners.rpt``)::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss          -96.9     -142.3       34.2        0.0
   tt            1.8        0.0       25.3        0.0
   ff           57.8        0.0       10.3        0.0

All four remaining setup misses are scan paths, timed in function mode::

   u_lane7/scan_in[1] (eq_lane)          941.76  965.31  -23.56 (VIOLATED)
   u_lane2/scan_in[1] (eq_lane)          928.90  941.34  -12.44 (VIOLATED)
   u_lane3/scan_in[0] (eq_lane)          931.95  941.35   -9.40 (VIOLATED)
   phs2_data[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 1316.82 1413.72  -96.91 (VIOLATED)

The first three run from the west edge's scan_in ports into the east
lanes within the 884 ps crossing bound. The fourth is the half cycle from
lane 2's last lockup into the chain's first top register, a phase
register at the north edge: the serpentine order starts at the end of
the chain's slice that is nearer in y to the group's extent, not to the
lane's pin, and the slice reaches from the spine to the die edge. Each
top segment now starts at its register nearest the lane's scan output
(commit 4acdeea). Stitched again by the stage alone, the farthest
first register stands 72.5 um (Manhattan) from its lane's scan output,
against 173.3 um before; the chain lengths are unchanged. Placement, the
tree and routing have not run on that stitch. The scan_in feeds into the
east lanes are not changed. Hold buffers are 0.21% of the top's cell area.
Shift-mode hold repair then took 682 s and added 3,726 buffers
(``10_shift_hold.hold_buffers.rpt``)::

   source        buffers   area_um2    share
   scan_shift       3816     278.33    5.47%
   all              3866     281.98    5.54%

and left hold at FF at -34.1 ps, on ``request_toggle`` (hclk) into
``u_registers.u_request_sync.stage1`` (eq_clk), a synchronizer's first
stage that shift mode times as one scan clock, with two more misses of
-2.3 and -2.2 ps. Detailed routing was started after this and had not
ended when this record was written.

Not reached: detailed routing, GDS, the whole sign-off run of the top, and
the own checks that need a routed top (flat timing with extracted
parasitics, IR sum).
