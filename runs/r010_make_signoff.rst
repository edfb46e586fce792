.. ----------------------------------------------------------------------
.. r010_make_signoff.rst
.. make signoff through the repair rounds to both sign-off runs
.. ----------------------------------------------------------------------

=====================================================================
r010: make signoff through the repair rounds to both sign-off runs
=====================================================================

This record covers ``make signoff RECORD=1`` at commit 80b1a47, which
went on from r009's build folder through the top's three repair rounds,
finish, both sign-off runs and the project's own checks, and a trial of
a flop threshold swap (commit d48a0da) on its routed top.

1. The run
==========

The clone of r009 was brought to commit 80b1a47, which changes only the
README and the run record against 94b55a1, so that every stage that r009
had finished was kept by its stamps. Times, eight threads for routing,
with other runs on the machine::

   build-lane: exit 0 in 3 s
   signoff-lane: exit 0 in 993 s
   lantana_eq: eco func -> 12_eco.odb in 3656 s
   lantana_eq: eco func -> 13_eco.odb in 3203 s
   lantana_eq: eco shift -> 14_eco_shift.odb in 2784 s
   lantana_eq: finish -> final.odb in 196 s
   lantana_eq: stream -> final.gds in 30 s
   build-top: exit 0 in 9878 s
   signoff-top: exit 1 in 1785 s
   own-early: exit 0 in 12656 s
   own-late: exit 0 in 1620 s
   own-scan-top: exit 0 in 3405 s

The run's closing lines::

   ==== make signoff
   build-lane     passed
   signoff-lane   passed
   build-top      passed
   signoff-top    failed
   own-early      passed
   own-late       passed
   own-scan-top   passed

``make signoff`` thus ran end to end for the first time, over two
sessions with the build folder kept; from an empty folder its stages add
up to some nine hours here.

The lane's sign-off run gave r009's figures again::

   SIGNOFF PASS eq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2. Repair rounds on the routed top
==================================

The first function-mode round read setup -12.5 ps at SS (TNS -34.6 ps)
and hold -5.2 ps at FF on its own extraction of the routed top. Its trim
counted 22.2 ps a stage and added 2, 1 and 2 stages to the north and
south groups of columns 0, 1 and 2. The second round's extraction shows
where they landed:

.. table:: Clock groups against their lanes' mean arrival at SS

   ==============  =====  ===========  ==============  ===========
   Group           Sinks  Added        Before (ps)     After (ps)
   ==============  =====  ===========  ==============  ===========
   column0_north   16     2            -47.7           +0.3
   column0_south   17     2            -42.3           +6.0
   column1_north   80     1            -27.9           -3.3
   column1_south   79     1            -27.2           +5.0
   column2_north   8      2            -41.9           +9.8
   column2_south   8      2            -44.0           +11.7
   ==============  =====  ===========  ==============  ===========

Every group landed within 12 ps of its lanes' mean, against 19 to 39 ps
late in r009's first trial, so the routed stage count holds. The rounds'
repairs:

.. table:: Repairs by round

   =============  ======  ============  ========  ===========  ===========
   Round          Slews   VT swaps      Hold      Cells added  Nets routed
   =============  ======  ============  ========  ===========  ===========
   12_eco, func   18      8             9         43           246
   13_eco, func   2       2             1         3            38
   14_eco, shift  n/a     n/a           3         3            23
   =============  ======  ============  ========  ===========  ===========

No pin lacked an access point in any round. Each round's detailed
routing swept the whole top in its first two passes, 17 to 19 minutes
each, and ended with 0 violations.

The second round could not repair two setup paths, both launched by the
top's ``end_win[2]`` register in column 0's group (17.6 ps after the
lanes' mean, which a trim never moves earlier)::

   u_lane7/ld_win[2] (eq_lane)           764.0  771.1   -7.1 (VIOLATED)
   u_lane3/ld_win[2] (eq_lane)           764.1  767.5   -3.3 (VIOLATED)

The path runs from the flop's QN (100.8 ps at SS) through an inverter and
three BUFx12f stages, already SLVT, to the lanes' pins, where the lane's
view asks 352.2 ps of setup. Threshold swaps found nothing to swap, and
rebuffering failed on every driver (RSZ-0075). The flop itself is an
RVT ``SDFHx1``, and the repair never touches it, since the scan flops
are on the dont-use list. The finish stage's timing::

   corner  setup_wns  setup_tns   hold_wns   hold_tns
   ss           -7.2      -10.6       48.6        0.0
   tt          111.8        0.0       26.4        0.0
   ff          172.1        0.0       10.7        0.0

Hold buffers are 0.75% of the top's standard-cell area (scan shift
0.46%, ports 0.25%, function 0.04%).

3. The top's sign-off run
=========================

The whole sign-off run of the top::

   FAIL  electrical   12 of 14 items passed, 222 s
           fail pending/slew/*: nothing fails under the pending row lantana_eq:electrical:slew/*: remove the row
           fail port_buffers: 960 ports meet logic with no buffer or pad between: ... [open: tool: ...]
   OPEN  slack        44 of 45 items passed, 226 s
           fail setup/func/SS: -0.007172 ns (at least 0), end_win[2]$_DFF_P_/QN to u_lane7/ld_win[2]; 2 of 15423 endpoints miss, by 0.01058 ns in all
   FAIL  crossings    10 of 12 items passed, 277 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_grant_fifo.input_message[10] (mac_clk) to scan_out[8] (eq_clk).
           fail other/request_address[2]: u_grant_fifo.input_message[7]: matches no crossing that an earlier entry has not taken
   FAIL  routing      6 of 7 items passed, 660 s
           fail pending/*: nothing fails under the pending row lantana_eq:routing: remove the row
   FAIL  ir           1 of 2 items passed, 788 s
           fail drop/VSS: 2.5684 % (at most 2.5), 18 mV at u_lane7 (381.288, 43.227)
   FAIL  lvs          7 of 8 items passed, 887 s
           fail pending/*: nothing fails under the pending row lantana_eq:lvs: remove the row
   FAIL  clocks       16 of 17 items passed, 1378 s
           fail pending/port_skew/func/SS/eq_clk: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 4 items passed, 1773 s
           fail pending/*: nothing fails under the pending row lantana_eq:drc: remove the row
   SIGNOFF FAIL lantana_eq (not signed off): 21 passed; failed: crossings, routing, ir, drc, lvs, clocks, electrical; open: slack

The grid with the M8 cuts and four-cut stacks removes r008's short and
M7 width markers: routing, DRC (in the deck's 194 sampled windows) and
LVS fail only on r008's pending rows, which now have nothing under them.
So do clocks and slews, after the routed trim and repair. Three misses
are real:

- Setup -7.2 ps at SS, the two ``end_win[2]`` paths above.
- Crossings: the stitch by placement ended top chain 8 on
  ``u_grant_fifo.input_message[10]``, and the scan_out entry named bit 7.
  The entry takes the buses since commit 1a3db85; ``signoff run
  signoff/lantana_eq.toml --only crossings`` on this top then passes
  12 of 12.
- Static drop on VSS 2.568% at lane 7 against 2.5%, and 1.83% on VDD, at
  232.0 mW. r008 read 1.973% and 1.338% at 232.9 mW on r007's grid, so
  the drop rose by 0.5 to 0.6 points with the M8 cuts and four-cut
  stacks. Which of the two causes how much has not been analysed, and
  no grid change was made in this run.

With the files of commit 0e13e23 (the crossing entry, the pending rows
for this top, and the bench's new checks), a whole ``signoff run
signoff/lantana_eq.toml -j 8`` of the same top, its lane's sign-off
report alongside, ends::

   OPEN  electrical   12 of 13 items passed, 436 s
   OPEN  slack        44 of 45 items passed, 438 s
   OPEN  ir           1 of 2 items passed, 1201 s
   PASS  drc          3 of 3 items passed, 2968 s
   SIGNOFF OPEN lantana_eq (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

so every miss on this top stands in ``signoff/pending``. Gate
simulation, bench, coverage and mutants passed there with the new
checks.

The figures against r008's sign-off run:

.. table:: Top sign-off, r008 against r010

   =====================  =================  =================
   Figure                 r008               r010
   =====================  =================  =================
   checks passed          22                 21
   setup slack (ps)       -3.1               -7.2
   hold slack (ps)        -7.6               +10.7
   routing, LVS           short VDD-VSS      pass
   DRC markers            764                0
   IR drop VDD / VSS      1.338% / 1.973%    1.834% / 2.568%
   power (mW)             232.9              232.0
   cell area (um2)        4,858.8            4,865.7
   =====================  =================  =================

4. The project's own checks
===========================

All passed. Flat timing read both levels' netlists and every copy's
SPEF from the sign-off runs:

.. table:: Flat eq_clk arrival over 31,182 registers (function mode)

   ======  ===========  ===========  =========  ==================
   Corner  First (ps)   Last (ps)    Skew (ps)  Boundary hold (ps)
   ======  ===========  ===========  =========  ==================
   SS      436.6        489.8        53.2       +49.8
   TT      351.4        394.9        43.5       +18.8
   FF      309.0        350.1        41.1       +3.5
   ======  ===========  ===========  =========  ==================

r008 read 91.6 ps of skew at SS. The worst boundary hold is lane 5's
``dec_data[2]`` into the decision bank, and sample hold from the adc_clk
pin is +17.0 ps at FF. The IR sum is 2.199% on VDD and 2.921% on VSS
(limit 3%), hold buffers are 4.07% of the lane's area and 0.75% of the
top's, and SLVT cells 4.85% of the lane's, 8.13% of the top's and 5.23%
flat. The top's 16 chains (2,423 or 2,424 cells) and the lane's two
flushed.

5. Trial: the launching flop at SLVT
====================================

Commit d48a0da swaps each flop that launches a path under the setup
margin to its SLVT twin in the function-mode rounds, before the
threshold swaps. The twin keeps the outline, so no wire changes. Timed
on the second round's extraction, the swap put the eq_clk group at
+11.4 ps at SS, and hold did not move (+8.0 ps at FF).

The same swap was applied to this run's ``final.odb`` by the same lines
of the repair stage, on the finish stage's extraction; it chose
``end_win[2]`` alone. The database was written out, streamed again, and
judged with ``signoff run signoff/lantana_eq.toml --only
slack,corners,electrical --out build/so/swap``::

   PASS  corners      11 of 11 items passed, 408 s
   FAIL  slack        45 of 46 items passed, 408 s
           fail pending/*: nothing fails under the pending row lantana_eq:slack: remove the row
   FAIL  electrical   12 of 14 items passed, 404 s
           fail pending/slew/*: nothing fails under the pending row lantana_eq:electrical:slew/*: remove the row
           fail port_buffers: 960 ports meet logic with no buffer or pad between: ...
   figures: period_ns=0.884 setup_slack_ns=0.010966 hold_slack_ns=0.0107

Setup is +11.0 ps and hold +10.7 ps over both modes and every corner,
and no pin is over the slew limit. The slack and slew checks fail only
on pending rows that have nothing under them on this database. The
swap has not run inside a ``make signoff`` round, and routing, DRC, LVS
and clocks were not run on the swapped database.
