.. ----------------------------------------------------------------------
.. r005_top_clock_tree.rst
.. First clock tree of the top with the routed lane's views
.. ----------------------------------------------------------------------

=======================================
r005: first clock tree of the top level
=======================================

The top was placed again against the routed lane's views (r004) and its
clock tree was built with the flow at commit 094b6c1: a trunk of INVx11
pairs about every 70 um up the west channel and along the spine, a balanced
H-tree to the four column taps, column trees below each tap, and SRAM clock
pins hung on nodes ahead of the flops that launch their inputs. Figures are
from the flow on placement estimates, with the lanes counted through the
routed lane's insertion. Sign-off has not timed this tree.

.. table:: eq_clk from the corner pin to every flop

   ======  ===========================  ==========  ==============  =========
   Corner  Top flops min/mean/max (ps)  Lanes (ps)  Max insertion   Skew (ps)
   ======  ===========================  ==========  ==============  =========
   SS      411 / 439 / 520              408 to 441  520 ps          112
   TT      333 / 357 / 424              331 to 357  424 ps          93
   FF      294 / 316 / 376              293 to 319  376 ps          83
   ======  ===========================  ==========  ==============  =========

Insertion stays under the 595 ps limit at every corner, but skew misses the
100 ps limit at SS. The top's own spread is 108 ps. Columns 0 and 1 already
arrive 14 ps and 25 ps after their lanes with no delay stage, and balancing
can only add delay. An early branch for the flops outside the spine raised
skew to 206 ps and was dropped. The trunk reaches the lane pins in about
261 ps at SS, over the plan's 200 ps. The SRAM clocks lead their launching
flops by 45.4 to 56.6 ps at FF, and hold buffers after the tree are 0.16% of
the top's cell area.

Slack after the tree is negative at every corner (setup -597.7 ps and hold
-103.3 ps at SS). The two causes are outside the tree:

- Hold into the lanes' sample pins misses by 103 ps on all eight lanes.
  adc_clkN reaches no top register, so the port's minimum delay counts from
  the clock pin while the lane captures about 146 ps later. This is the
  sample pin timing case of the second review, and it needs data delay at
  the sample ports.
- Setup on ``scan_out[7]`` in function mode misses by 598 ps. The east
  lanes' chains end on a falling-edge lockup and cross the die to the west
  edge within a 100 ps output budget.

Not reached in this run: shift-mode hold repair, detailed routing, GDS and
a sign-off run. Global routing was still removing overflow when this record
was written.
