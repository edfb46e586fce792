.. ----------------------------------------------------------------------
.. r017_make_signoff.rst
.. make signoff from an empty build folder, both levels
.. ----------------------------------------------------------------------

=====================================================================
r017: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
1ae7702 with ``build/`` linked to an empty folder under ``/var/cache``.
The clone did not move during the run. ``runs/signoff.csv`` is the one
that the run renewed. The run's console log also holds three lines of an
earlier clone at commit 990ccdf, which was stopped when the record port
fix below landed; they are left out here.

1. The fixes ahead of the run
=============================

r016 left three items open. The first two were traced on r017a, a build
of commit ca8c7ab in a folder of its own, stopped in its shift-mode
repair round.

**Gate-level latency run.** On r017a's top after shift-mode hold repair,
sign-off's gate-level latency run failed as in r016 (seed 2, port 2
counter 7 read 1, model 0); 1 of 60 random power-up seeds failed there,
and 0 of 60 on the synthesized netlist. A probe bound to the record port
showed the difference at the close of ONU 5, window 0::

   synth  820 ns close onu 5 win 0 applied 0 snap 1
   final  820 ns close onu 5 win 0 applied 0 snap 0
   final  820 ns DROP load 0 close 1 head 0 tail 0

In the final netlist's run, ``run_close`` was 1 from the burst's start at
750 ns. At a burst's start the record port set ``run_close`` from the
head's match against ``close_onu`` and ``close_win`` without asking for a
close in that cycle, and those registers keep the last close (here their
power-up values, 5 and 0). The snapshot was then stored at once and the
real close counted as unmatched. Window numbers repeat after eight opens,
so the same happens without any power-up state when a port's last close
carries the ONU and window of the next burst. Commit eabc4ec sets
``run_close`` only for a close that is applied in that cycle, and adds
``stale_close`` to the windows run, where ONU 11 gets its closed window's
number again after seven open windows of ONU 51. On the old RTL::

   12719.480 ns  MISS stale_close: port 0 counter 7: 6, model 5

On the new RTL the bench passes 24 of 24 at the top and 15 of 15 at the
lane, and the CI groups (lock, design, bench, coverage, mutants) pass at
both levels.

**M8.L.1.** The 12 markers at x 215.7 um lay on 30 one-cut supply stacks
where a channel's VSS M6 strap (x 215.720 to 222.624 um) overlaps the M9
strap by 0.08 um. The grid's M8 step joined each stack's M8 pads to the M8
strap above with one fill per pad, and the pads of 0.080 and 0.054 um
left steps of 13 and 33 nm. The fill now covers the box around the
stack's pads (commit 990ccdf). On r017a's floorplan::

   before  VSS M8 215.733 61.123 215.787 61.135 and 215.720 61.090 215.800 61.135
   after   VSS M8 215.720 60.863 215.800 61.135

The stacks carry the channel's VSS straps to M9, so they stay.

**Top scan shift.** Verilator 5.046's own build (``--binary``) runs its
hierarchical makefile with ``-j``, and that makefile's rule for a block's
files has two targets, so two verilations of eq_lane ran at once into the
same folder (seen on a two-module case, where the log shows
``verilator -f obj/Vsub__hierMkArgs.f`` twice). The check now lets
Verilator write the C++ and builds it with make (commit 22c7531). On r017's
placed top, beside the run, it flushed all 16 chains in 136 s.

2. Stage times and verdicts
===========================

From the run's own log::

   build-lane: exit 0 in 2484 s
   build-top: exit 0 in 4612 s
   signoff-lane: exit 0 in 4612 s
   signoff-top: exit 1 in 934 s
   own-rtl: exit 0 in 8030 s
   own-scan-lane: exit 0 in 5546 s
   own-late: exit 0 in 843 s
   own-scan-top: exit 0 in 1777 s
   views: exit 0 in 1777 s
   hold-by-corner: exit 0 in 1777 s

The background steps report the time to their collection. The whole run
took 2 hours 28 minutes. For its first 25 minutes the lane's build shared
the machine with r017a's top, whose repair round had not been stopped.

The top's stages::

   lantana_eq: pdn -> 3_pdn.odb in 99 s
   lantana_eq: cts -> 8_cts.odb in 735 s
   lantana_eq: global_route -> 9_grt.odb in 609 s
   lantana_eq: detail_route -> 11_drt.odb in 1421 s
   lantana_eq: eco func -> 12_eco.odb in 1023 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 123 s
   lantana_eq: finish -> final.odb in 107 s

The repair rounds::

   eco: 4 launching flops swapped to SLVT
   eco: 18 cells added, 3 resized or moved, 41 nets touched, 142 routed again with their cells' other nets
   eco: attempt 1 routed in 860 s with 0 violations left
   eco: 0 shift-mode hold buffers
   eco: no cell and no net changed, so nothing is routed again

Verdicts::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL lantana_eq (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

3. Figures
==========

The sign-off figures of both levels are listed below.

.. table:: Sign-off figures, r016 and r017

   ==========================  ==============  ==============  ==============  ==============
   Figure                      Lane r016       Lane r017       Top r016        Top r017
   ==========================  ==============  ==============  ==============  ==============
   setup slack (ps)            +11.3           +21.7           +8.3            +7.8
   hold slack (ps)             +2.1            +8.8            +12.4           +10.7
   power (mW)                  19.91           20.00           233.57          234.23
   synthesized cells           27,146          27,195          27,879          27,879
   IR drop VDD / VSS (%)       0.365 / 0.353   0.361 / 0.347   under 2.5       1.329 / 1.637
   gate-level runs             22 of 22        22 of 22        21 of 22        22 of 22
   DRC markers                 0               0               12              0
   ==========================  ==============  ==============  ==============  ==============

The project's checks after the sign-off runs::

   PASS ir_sum: every rail within 3.0% with both levels' drops added
   PASS hold_buffers eq_lane: 4.14% of standard-cell area, limit 8.0%
   PASS hold_buffers lantana_eq: 0.91% of standard-cell area, limit 8.0%
   PASS slvt_share: every level at most 35.0% SLVT
   PASS bump_sources: 408 source points in signoff/lantana_eq.toml match build/lantana_eq/final.odb
   PASS flat_timing: insertion within 595 ps, skew within 100 ps, boundary hold and sample hold from the pin met, every sample and adc reset port on a buffer of its own, samples within 20 ps of the lane, at every corner and mode
   PASS scan_shift lantana_eq: 16 chains flushed at the stitched lengths
   PASS read_views eq_lane: 9 views read back
   PASS read_views lantana_eq: 9 views read back
   PASS hold_by_corner eq_lane: worst 1.25% of standard-cell area at FF func, limit 8.0%
   PASS hold_by_corner lantana_eq: worst 0.56% of standard-cell area at FF shift, limit 8.0%

Flat eq_clk arrival from the corner pin was 427.0 to 473.7 ps at SS,
345.0 to 379.3 at TT and 302.2 to 334.2 at FF, over 31,308 registers.
The hold-buffer tables by corner and mode are in the README and the
integration notes.

4. What is open
===============

The top's electrical check failed on one pin::

   fail slew/func/SS: 1 pins over; worst _26537_/B 0.3244 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _26537_/B 0.3244 ns (at most 0.32)

``_26537_`` is an AND4x1 (SLVT) whose B input is the only load of the
placement buffer ``place5942`` (BUFx3), some 120 um east of it. The
flow's slew repair at global routing and in the function-mode round keeps
no margin to the limit, and it passed the pin on its own estimate.
Commit d5eb97e gives the top a 5% slew margin in both; no run has been
made with it, so the item stays in ``signoff/pending`` and the top is not
signed off.

5. Release
==========

The lane's release run was made from the checkout at commit 653b08d
(runs/signoff.csv with r017's lane figures), with ``build/`` linked to
this run's folder (``signoff run signoff/eq_lane.toml --release -j 3
--out build/signoff_release/eq_lane``)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's release run was made from the checkout at commit e3ff65d
(runs/signoff.csv with r017's top figures and the slew row in
signoff/pending), the same way (``signoff run signoff/lantana_eq.toml
--release -j 6 --out build/signoff_release/lantana_eq``)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   11 of 13 items passed, 150 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL lantana_eq (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

A release run admits no open item, so the pending row fails it. Release
1.0 is made from these databases, with the top not signed off.
