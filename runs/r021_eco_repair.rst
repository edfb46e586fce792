.. ----------------------------------------------------------------------
.. r021_eco_repair.rst
.. Release 1.2's ECO through both repair rounds
.. ----------------------------------------------------------------------

=====================================================================
r021: release 1.2's ECO through its repair rounds
=====================================================================

r021 is ``make signoff RECORD=1`` in a fresh clone of commit 37c0508,
on a copy of r020's build folder. r020 had built the lane and the start
from an empty folder at commit d8cbdde, so ``build-lane`` and
``build-top`` found both up to date by their content hashes (7 and 14 s)
and the ECO went on from the patch, which was also up to date. The
placement and everything after it ran anew with commit 00a4f0c's
placement. r021 is therefore not one run from an empty folder.

The run stopped twice in the function-mode repair round, on the same
resizer error, and was started again after each fix (commits f38d05f
and 50e0199, pulled into the clone). Every stage before that round was
kept by its hash.

1. Placement and patch routing
==============================

Placement kept the patch out of bins that hold a start clock buffer and
spread it to 45% (``2_place.log``)::

   place: 3544 cells placed near their pins in the region, 466172 fillers taken out for the repair rounds, 11 leaf buffers, 2 eq_clk flops ahead of chain 1's last, 78 mac_clk flops ahead of chain 8's last

The two new eq_clk scan flops now go ahead of chain 1's last cell, not
chain 8's, because the nearest eq_clk run with a free bin is chain 1's.
The eleven new leaves came within 2.3 ps of their references at SS and
1.6 ps at FF (``3_legal.leaves.rpt``, placement estimates).

All 4,244 changed nets were routed globally without overflow and then in
detail at 12 threads. Two attempts stopped on a pin without access
(DRT-1231), each in the router's third pass, and the third attempt
routed clean::

   eco: attempt 1 stopped in 1127 s on 1 pins without access (gen_port\[5\].u_record_controller.read_fetch$_SDFF_PN0_/D)
   eco: attempt 2 stopped in 1024 s on 1 pins without access (counter_value\[151\]$_DFF_P_/D)
   eco: attempt 3 routed in 2597 s with 0 violations left

.. table:: Violations after each pass of the third attempt, against r020's second

   ======  =========  =========
   Pass    r021       r020
   ======  =========  =========
   0       11,691     11,695
   1       2,324      2,829
   2       1,566      1,811
   4       380        877
   8       183        475
   10      15         274
   13      0          n/a
   ======  =========  =========

The r020 hot spot round the eq_clk column 0 tap did not come back.

Both stopping pins are on SDFHx1 start flops at x = 160.4 um, about 75
um east of the patch region, on nets that the patch does not touch
(``_11899_`` and ``_00207_``, two pins each). Pin access on the patched
database found an access point for every pin (``#stdCellPinNoAp = 0``),
and the preferred access point of ``read_fetch/D`` is the same on the
start and on the patched database. The router checks access points only
against the box of the worker that reroutes a net, so a start wire that
meets a pin where no access point lies inside that box stops it. Which
of the start's wires do so was not found, so each stop still costs an
attempt.

2. Function-mode repair
=======================

Before repair, the extracted patched top missed setup by 1,537.5 ps at
SS (``5_eco_func_before.summary.rpt``), all of it on the crossing from
the grant FIFO's entries (mac_clk) into the dispatcher (eq_clk), which
is held to one eq_clk period by ``set_max_delay 884``. The patch's logic
on that path is the resynthesized netlist as copied: 16 gates, X1
drives, 430 ps slews and no buffering.

The round first stopped in ``repair_design``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_port\[2\].u_record_controller.message_valid$_SDFF_PN0_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_07611

The round had set every start cell dont-touch to keep its master. With
only the 38,522 start cells off the patch's nets held, it stopped again,
on a start net that the 5% slew margin counts as over (``net6433``, load
``_26456_/B1``). Since commit 50e0199 no start cell is dont-touch:
placement locks them, a threshold swap in place stays, any other resize
is put back before legalization, setup repair removes no buffer, and a
start cell that disappears stops the round.

.. table:: Setup at SS on the crossing into the dispatcher, function-mode round

   =================================  =========  ===========  ==========
   Step                               WNS (ps)   TNS (ns)     Endpoints
   =================================  =========  ===========  ==========
   before repair (extracted)          -1,537.5   -497.5       1,933
   ``repair_design``                  -1,258.0   -431.8       1,933
   threshold swaps, 2,700 moves       -773.9     -237.1       556
   threshold swaps, end               -655.8     -195.9       554
   sizing, buffering, cloning         -441.8     -131.6       549
   =================================  =========  ===========  ==========

``repair_design`` inserted 126 buffers on 49 nets and resized 8 cells.
Setup repair resized 2,772 cells (2,245 of them by threshold), swapped
pins on 12 and cloned 31. It inserted no buffer, although its second
run had buffering among its moves. 298 start cells changed
threshold voltage, and none had to be put back. The round then added
157 cells in all, changed 1,245 nets, routed 5,444 again (one stop on
``gen_port[7].u_statistics.middle[113]/SI``, then 1,776 s to 0
violations).

The worst path after repair, timed at SS on the round's own
extraction with no parasitics on the new nets, has 17 gates,
almost all SLVT and most of them X2, between
``u_grant_fifo.entry[6][15]`` and ``u_dispatcher.message_win[2]``::

   u_grant_fifo.entry[6][15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)     127.6
   eco_47817/Y (NOR3x2_ASAP7_75t_SL)                               355.5
   eco_48084/Y (OR5x2_ASAP7_75t_SL)                                787.2
   eco_41058/Y (OA21x2_ASAP7_75t_SL)                              1218.0
   u_dispatcher.message_win[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  1221.4
                                                                 -377.7   slack (VIOLATED)

Wire load is small on it (5 to 30 fF a stage). What is left is logic
depth: the eight-entry read multiplexer and the dispatcher's next state
behind it, as the ECO's synthesis mapped them, take 1.1 ns through 17
gates against 844 ps. Resizing on the routed top cannot take that out.

3. Shift-mode repair
====================

In shift mode the patched top missed hold by 4.7 ps before repair
(``6_eco_shift_before.summary.rpt``). The round inserted 15 hold
buffers on 16 endpoints, changed 370 nets and routed 3,459 again. Its
first attempt stopped on ``gen_port[4].u_statistics.middle[92]/SE``
after 826 s.

4. Finish and sign-off
======================

The rounds took 5,213 s (function) and 2,202 s (shift); refill, finish,
GDS, views and clock reports followed, and the lane GDS equals release
1.1's (sha256 ec0bbdc4...). The ECO top's sign-off run
(``signoff run signoff/lantana_eq_eco.toml --record``, 999 s) ended::

   SIGNOFF FAIL lantana_eq-eco (not signed off): 26 passed; failed: frozen, slack, electrical
   fail setup/func/SS: -0.50106 ns (at least 0), u_grant_fifo.read_pointer[2]$_SDFF_PN0_/QN to u_dispatcher.slot_win[3][10]$_DFFE_PP_/D; 550 of 15839 endpoints miss
   fail setup/func/TT: -0.1177 ns (at least 0)
   fail slew/func/SS: 19 pins over; worst eco_47552/A 0.3475 ns (at most 0.32)
   fail listed: 1 frozen.except names that match no change: FILLER_*

Gate-level simulation passed 24 of 24, the goal of 0.727 grant messages
per mac_clk cycle was met (``bench_grant_msgs_per_mac_cycle=0.727``),
hold was +8.6 ps, power 234.7 mW. The own checks (scan flush at the new
chain lengths, four-state, views, hold by corner, late checks) passed.
The lane's step in ``make signoff`` failed only because a second lane
run, left from the restart, held its output folder; a separate lane run
(``--out build/signoff_lane_r021``) and the earlier one gave SIGNOFF
PASS, 25 checks, r018's figures. Release runs were not made.

5. Frozen figures and clock arrivals
====================================

The frozen check of the same sign-off run compared the final top with
the start (``report.json`` of ``lantana_eq-eco``):

.. table:: Frozen figures, r021

   ================  ========
   Figure            Value
   ================  ========
   cells_added       3,716
   cells_removed     2,903
   cells_resized     298
   cells_moved       0
   nets_rerouted     10,996
   ================  ========

The 298 resized start cells are the threshold swaps of the function-mode
round; no start cell moved. The 2,903 removed cells are the dead start
gates of the patch stage, every one of them on the except list.

Register clock arrivals, from ``flow/eco/clocks.tcl`` on the start and
on the final top with their own parasitics (``start.clocks.rpt``,
``final.clocks.rpt``):

.. table:: Register clock arrivals before and after the patch, r021 (ps)

   ========  ======  =========  =========  ==========  ==========
   Clock     Corner  Sinks      Sinks      Mean        Mean
                     (start)    (final)    (start)     (final)
   ========  ======  =========  =========  ==========  ==========
   mac_clk   SS      114        194        485.2       500.6
   mac_clk   TT      114        194        376.5       390.1
   mac_clk   FF      114        194        316.3       329.5
   hclk      SS      94         94         490.7       490.7
   eq_clk    SS      6,478      6,482      411.2       413.9
   ========  ======  =========  =========  ==========  ==========

The mac_clk mean arrival rose by 15.4 ps at SS. The new leaves came
within 2.3 ps of their references on placement estimates, but the start
sinks moved as well (earliest 481.0 ps before, 493.8 ps after), so the
rise comes from the added load on the leaves' parent nets, not from the
new leaves alone. Sign-off's port skew check passed at every corner in
both modes.

6. What r021 showed
===================

Timed without wires and with ideal clocks at SS, the resynthesized
netlist reaches ``slot_onu`` from ``read_pointer`` in 862 ps, against
790 ps in the start's netlist: the eight-entry read adds about 70 ps of
logic. Most of r021's miss came from wire on top of that: the
patch's placement spread every cell into 4.32 um bins at 45% in name
order, and its nets came to 93,022 um of half-perimeter wire, with 10 to
22 fF on most stages of the worst path against 1 to 5 fF on the start's.
Commit 2017c51 places the patch with the global placer instead, from the
same positions and with every start cell locked (run record r022).
