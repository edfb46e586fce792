.. ----------------------------------------------------------------------
.. r003_lane_clock_tree.rst
.. Clock tree and hold repair of the lane
.. ----------------------------------------------------------------------

=====================================
r003: clock tree and hold of the lane
=====================================

The lane's eq_clk and adc_clk trees were built on the placed lane of r002
with the flow at commit 7a02358 (four threads), clock wires estimated on M5
and gated branches balanced. The SDC was read again after the tree, so the
port budgets count from the tree's mean arrival. Setup was repaired at SS and
hold at SS, TT and FF together, then the shift-mode hold stage repaired the
scan paths at FF.

.. table:: Clock trees (``build/eq_lane/reports/8_cts.clock.rpt``)

   =======  ======  =====  ========  =========  ========  ========
   Clock    Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   =======  ======  =====  ========  =========  ========  ========
   eq_clk   SS      3106   169.4     183.7      199.3     29.9
   eq_clk   TT      3106   127.8     141.1      150.4     22.6
   eq_clk   FF      3106   104.5     117.7      124.6     20.1
   adc_clk  SS      967    159.2     164.8      173.2     14.0
   adc_clk  TT      967    120.5     123.7      127.2     6.7
   adc_clk  FF      967    98.1      101.0      106.5     8.4
   =======  ======  =====  ========  =========  ========  ========

The lane's eq_clk insertion is at most 199.3 ps at SS, inside the 220 ps that
the specification gives a lane. Slack after the tree and repair, in function
mode, is below.

.. table:: Slack after the tree (``8_cts.corners.rpt``)

   ======  ==========  ===========
   Corner  Setup (ps)  Hold (ps)
   ======  ==========  ===========
   SS      +17.1       +35.6
   TT      +168.1      +22.9
   FF      +211.6      +13.9
   ======  ==========  ===========

Hold repair found 1,385 endpoints in violation and inserted 1,558 buffers.
The shift stage then added 74 more for scan paths at FF::

   [INFO RSZ-0046] Found 1385 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1558 hold buffers.

.. table:: Hold buffers after the shift stage (``9_shift_hold.hold_buffers.rpt``)

   ===========  =======  ==========  ======
   Source       Buffers  Area (um2)  Share
   ===========  =======  ==========  ======
   scan shift   1504     109.64      2.55%
   port paths   91       6.63        0.15%
   functional   37       2.70        0.06%
   all          1632     118.97      2.77%
   ===========  =======  ==========  ======

The total is 2.77% of the lane's 4,300.5 um2, against the limit of 8%. Most
hold buffers sit on scan paths, where two flops on one clock face each other
with no logic between them. The port paths keep at least 15.1 ps of hold
margin at FF on inputs and 53.2 ps on outputs, over the 5 ps that the lane
keeps for the flat check.

Not checked in this run: routed parasitics, and hold per corner in shift
mode at SS and TT.
