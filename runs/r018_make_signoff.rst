.. ----------------------------------------------------------------------
.. r018_make_signoff.rst
.. make signoff from an empty build folder, both levels
.. ----------------------------------------------------------------------

=====================================================================
r018: make signoff from an empty build folder
=====================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
5a6e677 with ``build/`` linked to an empty folder under ``/var/cache``.
The clone did not move during the run. Beside it ran only the diagnosis
in Section 1 on r017's databases and one slew report on the finished
top, each on two threads for a few minutes. ``runs/signoff.csv``
is the one that the run renewed (commit 87e241d).

1. The fix ahead of the run
===========================

r017's top failed sign-off's electrical check on one pin,
``_26537_/B`` at 324.4 ps against 320 ps at SS, and commit d5eb97e gave
the top's slew repair a 5% margin at global routing and in the repair
rounds. Before this run the cause was traced on r017's databases.

The flow's own extraction of r017's final database reads the same slew
as sign-off (``_26537_/B`` 324.36 ps, ``place5942/Y`` 162.4 ps). On the
detailed-routed database ahead of the function-mode round, extracted the
way that round extracts it, seven pins stood over the limit, this one
among them::

   _40239_/Y                             320.00  447.76 -127.76 (VIOLATED)
   _40087_/Y                             320.00  375.68  -55.68 (VIOLATED)
   _40091_/Y                             320.00  369.75  -49.75 (VIOLATED)
   _41903_/Y                             320.00  351.12  -31.12 (VIOLATED)
   _26506_/A1                            320.00  338.17  -18.17 (VIOLATED)
   _26537_/B                             320.00  324.33   -4.33 (VIOLATED)
   _26015_/B2                            320.00  321.06   -1.06 (VIOLATED)

So the round saw the pin and did not mend it. Its ``repair_design`` was
run again on that database in a session set up as the round sets it up
(three corners, the extracted parasitics, the function-mode constraints,
the 320 ps limit), once with no margin and once with 5%::

   margin 0   Found 7 slew violations ... Inserted 7 buffers in 7 nets.
              after: drv of B: place5942/Y ref BUFx3_ASAP7_75t_L slew 324.333740
              left over: _26537_/B 324.33, _41903_/Y 323.19, wire9582/A 323.19
   margin 5%  Found 11 slew violations ... Inserted 11 buffers in 11 nets.
              after: drv of B: wire9579/Y ref BUFx3_ASAP7_75t_L slew 15.734502
              left over: none

The figures after the repair count the new buffers' wires as unrouted. With no margin the repair counts the net as mended and leaves it as it
was; with 5% it puts a buffer on the wire. The margin in d5eb97e is kept
as committed, and r018 runs it from empty.

Commit 5a6e677 took the slew row out of ``signoff/pending`` ahead of the
run: a row does not turn a failing check into a pass, and a row over a
check that passes fails sign-off.

2. Stage times and verdicts
===========================

From the run's own log::

   build-lane: exit 0 in 1919 s
   build-top: exit 0 in 4681 s
   signoff-lane: exit 0 in 4682 s
   signoff-top: exit 0 in 840 s
   own-rtl: exit 0 in 7441 s
   own-scan-lane: exit 0 in 5522 s
   own-late: exit 0 in 777 s
   own-scan-top: exit 0 in 1617 s
   views: exit 0 in 1617 s
   hold-by-corner: exit 0 in 1617 s

The background steps report the time to their collection. The whole run
took 2 hours 17 minutes (21:42 to 23:59 by the machine's clock).

The lane's stages::

   eq_lane: global_place -> 5_gpl.odb in 122 s
   eq_lane: cts -> 8_cts.odb in 144 s
   eq_lane: global_route -> 9_grt.odb in 340 s
   eq_lane: detail_route -> 11_drt.odb in 961 s
   eq_lane: finish -> final.odb in 65 s

The top's stages::

   lantana_eq: pdn -> 3_pdn.odb in 83 s
   lantana_eq: global_place -> 5_gpl.odb in 136 s
   lantana_eq: cts -> 8_cts.odb in 739 s
   lantana_eq: global_route -> 9_grt.odb in 659 s
   lantana_eq: shift_hold -> 10_shift_hold.odb in 123 s
   lantana_eq: detail_route -> 11_drt.odb in 1498 s
   lantana_eq: eco func -> 12_eco.odb in 1027 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 120 s
   lantana_eq: finish -> final.odb in 96 s

The top's slew repair with the 5% margin, against r017's with none::

   global routing   r017  Found 7 slew violations.   Inserted 13 buffers in 7 nets.
                    r018  Found 14 slew violations.  Inserted 24 buffers in 14 nets.
   function round   r017  Found 7 slew violations.   Inserted 7 buffers in 7 nets.
                    r018  Found 4 slew violations.   Inserted 4 buffers in 4 nets.

The repair rounds::

   eco: 3 launching flops swapped to SLVT
   eco: 17 cells added, 2 resized or moved, 39 nets touched, 151 routed again with their cells' other nets
   eco: attempt 1 routed in 866 s with 0 violations left
   eco: 0 shift-mode hold buffers
   eco: no cell and no net changed, so nothing is routed again

Verdicts::

   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lantana_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

3. Figures
==========

The lane's figures are those of r017 to the last digit: the slew margin
is none in the lane, so its stages repaired as before, at pinned thread
counts.

.. table:: Sign-off figures, r017 and r018

   ==========================  ==============  ==============  ==============  ==============
   Figure                      Lane r017       Lane r018       Top r017        Top r018
   ==========================  ==============  ==============  ==============  ==============
   setup slack (ps)            +21.7           +21.7           +7.8            +6.0
   hold slack (ps)             +8.8            +8.8            +10.7           +10.5
   power (mW)                  20.00           20.00           234.23          234.24
   synthesized cells           27,195          27,195          27,879          27,879
   IR drop VDD / VSS (%)       0.361 / 0.347   0.361 / 0.347   1.329 / 1.637   1.329 / 1.637
   gate-level runs             22 of 22        22 of 22        22 of 22        22 of 22
   DRC markers                 0               0               0               0
   worst slew at SS (ps)       n/a             n/a             324.4           298.6
   ==========================  ==============  ==============  ==============  ==============

The top's worst setup is an output, ``dec0_data[20]`` from its register
(+6.0 ps at SS), as in r017; register to register it is +14.7 ps. Its
worst hold is ``counter_value[317]`` to ``counter_value[123]`` (scan
input) at FF in both modes, +10.5 ps. Sign-off's electrical check at the
top::

   slew/func/SS   0 pins over; worst _43596_/B1 0.2986 ns (at most 0.32)
   slew/func/FF   0 pins over; worst _43596_/B1 0.3039 ns (at most 0.32)
   port_buffers   0 ports meet logic with no buffer or pad between

The flow's own extraction of the final top read the same worst pin,
``_43596_/B1`` at 298.57 ps at SS.

The project's checks after the sign-off runs::

   PASS ir_sum: every rail within 3.0% with both levels' drops added
   PASS hold_buffers eq_lane: 4.14% of standard-cell area, limit 8.0%
   PASS hold_buffers lantana_eq: 0.92% of standard-cell area, limit 8.0%
   PASS slvt_share: every level at most 35.0% SLVT
   PASS bump_sources: 408 source points in signoff/lantana_eq.toml match build/lantana_eq/final.odb
   PASS flat_timing: insertion within 595 ps, skew within 100 ps, boundary hold and sample hold from the pin met, every sample and adc reset port on a buffer of its own, samples within 20 ps of the lane, at every corner and mode
   PASS scan_shift eq_lane: 2 chains flushed at the stitched lengths
   PASS scan_shift lantana_eq: 16 chains flushed at the stitched lengths
   PASS four_state eq_lane: every control output known after reset
   PASS four_state lantana_eq: every control output known after reset
   PASS read_views eq_lane: 9 views read back
   PASS read_views lantana_eq: 9 views read back
   PASS hold_by_corner eq_lane: worst 1.25% of standard-cell area at FF func, limit 8.0%
   PASS hold_by_corner lantana_eq: worst 0.56% of standard-cell area at FF shift, limit 8.0%

The IR sum is VDD 1.690% and VSS 1.984%. SLVT share: lane 4.46%, top
10.53%, flat 5.19%. The top's hold buffers are 631 cells, 46.00 um2
(0.916%); the lane's 2,496 cells, 181.96 um2 (4.139%). Flat eq_clk
arrival from the corner pin was 423.8 to 472.4 ps at SS (skew 48.6 ps),
342.1 to 378.2 at TT (36.1 ps) and 299.6 to 333.2 at FF (33.6 ps), over
31,308 registers. Worst boundary hold between top and lanes: +19.0 ps at
FF; sample hold from the adc_clk pin: +26.6 ps at FF; sample port to lane
pin 13.4 to 16.2 ps at SS against 20 ps.

4. What is open
===============

Nothing in this run. ``signoff/pending`` is empty.

5. Release
==========

Both release runs were started at once from the checkout at commit
87e241d (``runs/signoff.csv`` as this run renewed it), with ``build/``
linked to this run's folder: ``signoff run signoff/eq_lane.toml --release
-j 3 --out build/signoff_release/eq_lane`` and ``signoff run
signoff/lantana_eq.toml --release -j 8 --out
build/signoff_release/lantana_eq``. Commit ee43267, which changed the
record, the runs table, the pictures, their run name in
``scripts/checks.mk`` and a comment in the top's clock settings, landed
while they ran. The lane::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lantana_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is made from these databases, with both levels signed off.
