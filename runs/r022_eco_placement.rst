.. ----------------------------------------------------------------------
.. r022_eco_placement.rst
.. Release 1.2's ECO with the patch placed by the global placer
.. ----------------------------------------------------------------------

=====================================================================
r022: release 1.2's ECO with the patch placed by the global placer
=====================================================================

r022 is ``make signoff RECORD=1`` in a fresh clone of commit 2017c51 on
a copy of r021's build folder, so the lane, the start (r020's, built
from an empty folder at commit d8cbdde) and the patch were kept by their
content hashes. It was stopped in its shift-mode round once a timing
look at the function-mode round's routed database had found the
round's own view wrong (Section 4), and started again at commit 1b26c39
in the same folder, which kept the placement and the patch routing.
r022 is therefore not one run from an empty folder.

1. The cause of r021's miss
===========================

r021's worst path ran through 17 gates with 10 to 22 fF on most stages,
where the start's path through the same logic has 1 to 5 fF. Its
placement had pulled each patch cell to the mean of its pins and then
put the cells, in name order, into the nearest 4.32 um bin with room
under 45% density. Later cells found their bins taken and went far from
their pins. The logic itself adds less: timed without wires and with
ideal clocks at SS, the resynthesized netlist reaches ``slot_onu`` from
``read_pointer`` in 862 ps, the start netlist in 790 ps.

2. Placement
============

Commit 2017c51 keeps place.py's positions as the start and places the
patch cells again with the global placer (``global_placement
-skip_initial_place -routability_driven -density 0.60``, the start's own
density), every start cell locked. Cells that the placer pulls towards
loads east of the spine's west end go back to the region's edge, and
the stage stops if any patch cell lies outside the region after
legalization.

Probes on r021's ``2_place.odb`` compared placements on placement
estimates, each legalized with every start cell locked, before repair
and after ``repair_design`` and ``repair_timing`` (setup at SS):

.. table:: Patch placement probes on r021's placement (setup at SS, placement estimates)

   ================================================  ================  ============  ===========
   Placement                                         Patch wire (um)   Before (ps)   After (ps)
   ================================================  ================  ============  ===========
   place.py's bins (r021)                            93,022            -1,308.8      not run
   global placer, 45%, no region                     28,029            -377.2        0
   global placer, 45%, into the region               29,469            -377.2        0
   global placer, 65%, into the region               26,824            -356.3        0
   global placer, 60%, routability, region (kept)    27,284            -359.4        0
   ================================================  ================  ============  ===========

Patch wire is the half-perimeter length of the patch's nets of up to 40
pins. The probe on r021's own placement was stopped before its repair
finished. The timing-driven mode of the placer was tried too (-180.5 ps
before repair) and left out, because it keeps the buffers that it
inserts and removes, which the patch's cell lists do not follow.

In r022 the stage placed the patch in 125 s and brought 144 cells back
into the region; the eleven new leaves came within 1 ps of their
references at SS and FF (``3_legal.leaves.rpt``).

3. Patch routing
================

The patch's 4,678 nets were routed globally and then in detail at 12
threads. The first attempt stopped in 1,233 s on a pin without access
(DRT-1231, ``gen_port[7].u_statistics.middle[58]/SI``, a start flop whose
nets the patch does not touch); the second routed clean in 1,388 s. The
router's passes in the second attempt left 7,815, 836, 586, 50, 4, 4 and
0 violations, against r021's 11,691 and 2,324 after its first two
passes.

4. First function-mode round, commit 2017c51
============================================

Before repair the extracted patched top missed setup by 436.2 ps at SS
(r021: 1,537.5 ps). ``repair_design`` inserted 90 buffers on 25 nets,
threshold swaps took setup to -97.4 ps and sizing to -9.5 ps on the
round's own view (two endpoints left, both within the 10 ps setup
margin). The round changed 816 nets and routed 6,438 again.

Timed on its own extraction after routing, the round's database missed
setup by 141.2 ps at SS (``u_registers.record_hold_high[7]``, 282
endpoints). The path runs from the start flop ``u_registers.
selected_port[2]``, whose output the patch also loads (19.1 fF, 302 ps
slew), through a gate that the round had cloned, whose net carried 17.2
fF at a 268 ps slew. The round had timed every net that it created or
changed with no wire: with no parasitic estimate in the session the
resizer falls back to wire load models (EST-0027, 254 warnings in
r021's round as well). Commit 1b26c39 makes a placement estimate before
the extracted SPEF is read, so that those nets are timed on placement
estimates and every extracted net keeps its SPEF (a probe on
``4_route.odb`` read the same -436.2 ps with and without the estimate).
The run was stopped in its shift-mode round and started again.

5. Second function-mode round, commit 1b26c39
=============================================

From the same -436.2 ps, ``repair_design`` inserted 96 buffers on 25
nets, threshold swaps took setup to -51.5 ps and sizing and buffering
(8 cells resized, 4 buffers) to +10.0 ps on the round's own view, with
no EST-0027 warning. 88 start cells changed threshold voltage and none
was put back; the round added 101 cells, changed 707 nets and routed
5,394 again. Its first routing attempt stopped on a pin without access
(``u_grant_fifo.entry[2][15]/SI``), the second routed clean. The round
took 4,007 s.

Timed on its own extraction, the routed database missed setup by 33.9
ps at SS (243 endpoints, TNS -2.8 ns, timed by a probe with the flow's extraction).
The worst path is made of start cells alone:
``access_onu[2]`` to ``gen_port[6].u_statistics.high[4][10]``, with the
start flop driving 13.7 fF at a 219.6 ps slew now that patch cells load
its net, and an OA21x2 on 23.9 fF at 198.2 ps. The placement estimates
on which the round timed its changed nets fall short of the routed wires
by about 40 ps on such paths.

6. Shift-mode round, finish and views
=====================================

In shift mode the top missed hold by 28.4 ps before repair; the round
inserted 11 hold buffers, changed 722 nets, routed 5,634 again without a
stop and took 1,251 s. Refill (8 s), the flow's finish (107 s), GDS,
the views at SS, TT and FF (one corner a run) and the clock reports
followed. The lane GDS equals release 1.1's (sha256 ec0bbdc4...).

7. Sign-off
===========

The ECO top's run (``signoff run signoff/lantana_eq_eco.toml
--record``) ended::

   SIGNOFF FAIL lantana_eq-eco (not signed off): 26 passed; failed: frozen, electrical; open: slack
   fail setup/func/SS: -0.032644 ns (at least 0), access_onu[0]$_DFFE_PP_/QN to counter_value[102]$_DFF_P_/D; 254 of 15839 endpoints miss, by 2.789 ns in all
   fail pending/*: nothing fails under the pending row lantana_eq-eco:electrical: remove the row
   fail pending/*: nothing fails under the pending row lantana_eq-eco:frozen: remove the row

Frozen and electrical failed only on their pending rows, which r021's
misses had put there: the frozen check found 0 changes outside the
except list, and the worst pin at SS read 297.5 ps against 320 ps
(``_26111_/B2``), 0 pins over. Both rows are removed. Setup misses at SS
alone (+111.9 ps at TT, +168.0 ps at FF), on start paths that the
patch's loads slowed (Section 5). The crossing from the FIFO's entries
into the dispatcher, which missed by 501.1 ps in r021, now meets with
+47.2 ps (``u_grant_fifo.entry[4][15]`` to
``u_dispatcher.slot_onu[1][8]``, 15 gates, 1 to 24 fF a stage).

.. table:: r022's ECO top against r021's (sign-off figures)

   ==============================  ============  ============
   Figure                          r021          r022
   ==============================  ============  ============
   setup at SS (ps)                -501.1        -32.6
   endpoints missing at SS         550           254
   setup at TT (ps)                -117.7        +111.9
   hold, worst mode and corner     +8.6          +6.0
   slew, worst pin at SS (ps)      347.5         297.5
   cells_added                     3,716         3,656
   cells_removed                   2,903         2,903
   cells_resized                   298           88
   cells_moved                     0             0
   nets_rerouted                   10,996        11,642
   standard-cell area (um2)        5,122.0       5,107.3
   wire length (um)                501,814       429,415
   power (mW)                      234.7         234.6
   ==============================  ============  ============

Gate-level simulation passed on the synthesized and the final netlists,
and ``grant_rate`` printed 0.727 messages per mac_clk cycle on the final
netlist from each of its four starts; equiv (6,965 registers) and rtl
(6,841 registers) passed. The lane, judged in the same run, gave SIGNOFF
PASS, 25 checks, with r018's figures.

Every project check in ``make signoff`` passed on the ECO top: the scan
flush at the new chain lengths, four-state, the views read back, hold
by corner and mode, flat timing (insertion within 595 ps and skew within
100 ps at every corner and mode, boundary and sample hold), the IR sum,
the bump sources, the SLVT share and the hold-buffer share. ``make
signoff`` itself exited with an error, from the top's sign-off alone.
``--record`` wrote the ECO top's figures to ``runs/signoff.csv`` as
rows named ``lantana_eq-eco``; they are r022's, from a run that did not
pass.

Register clock arrivals on the final top (``final.clocks.rpt``) against
the start's:

.. table:: Register clock arrivals, r022 (ps)

   ========  ======  =======  =======  ==========  ==========
   Clock     Corner  Sinks    Sinks    Mean        Mean
                     (start)  (final)  (start)     (final)
   ========  ======  =======  =======  ==========  ==========
   mac_clk   SS      114      194      485.2       497.6
   mac_clk   TT      114      194      376.5       387.7
   mac_clk   FF      114      194      316.3       327.2
   hclk      SS      94       94       490.7       490.7
   eq_clk    SS      6,478    6,482    411.2       413.1
   ========  ======  =======  =======  ==========  ==========

8. Stage times
==============

.. table:: ECO stage times, r022

   ==========================================  ========
   Stage                                       Time (s)
   ==========================================  ========
   patch (apply.py, commit 2017c51)            130
   placement and legalization                  371
   patch routing (two attempts)                2,682
   function-mode round, commit 2017c51         3,153
   function-mode round, commit 1b26c39         4,007
   shift-mode round                            1,251
   refill and finish                           115
   ==========================================  ========

9. What is left
===============

Setup at SS is the one item open. A second function-mode round on the
first round's routed database times the nets that the first round
changed on their extracted wires. Run as a probe on r022's
``5_eco_func.odb`` without its routing, that repair reached +10.5 ps on
its own view with 102 cells resized, most of them by threshold, and no
buffer. Commit 9a67c0d adds it to ``make`` as ``5_eco_fix``, ahead of the
shift-mode round; it has not run there. One ``make signoff`` from an
empty build folder has not been made for release 1.2.
