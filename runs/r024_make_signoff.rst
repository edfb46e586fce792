.. ----------------------------------------------------------------------
.. r024_make_signoff.rst
.. Release 1.3, the grant_ready repair, make signoff on r023's lane
.. ----------------------------------------------------------------------

==================================================================
r024: release 1.3, make signoff with r023's lane
==================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
a54e5de, with ``build/`` linked to a new folder under ``/var/cache`` that
held only a copy of r023's ``build/eq_lane``. The lane synthesized again
to the same netlist, so its content hashes matched and none of its later
stages ran. The top was built from synthesis. The clone was then moved to
commit 3a13bcb for one more top stage, and ``make signoff RECORD=1`` ran
again in the same folder.

1. The repair
=============

grant_ready took the eq_clk reset only through two mac_clk synchronizer
stages, so for two mac_clk edges after the eq_clk logic had entered reset
the MAC could handshake messages that were then lost. Commit a54e5de
gates grant_ready with a mac_clk reset synchronizer that takes the eq_clk
reset synchronizer's output, as mac_rst_n's copy already did. The bench's
new check (commit c5c8ff5, reset_eq run) fails on release 1.2's RTL and
passes on release 1.3's:

.. table:: The repair's test before and after

   ======================  ==================================  ========================
   Check                   Release 1.2's RTL                   Release 1.3's RTL
   ======================  ==================================  ========================
   eq_reset_no_grant       10 missed: 2 messages taken in      189 passed, none taken
                           reset in each of 5 resets           with eq_rst_n low
   eq_reset_ready_low      19 missed, grant_ready falling      188 passed
                           3.678 to 4.824 ns after eq_rst_n
   ======================  ==================================  ========================

2. First pass: slew
===================

The first pass (clone at a54e5de) gave SIGNOFF PASS for the lane and
SIGNOFF FAIL for the top on electrical alone::

   fail slew/func/SS: 4 pins over; worst _42817_/A2 0.3258 ns (at most 0.32), _34873_/A2 0.3256 ns (at most 0.32)

Three pins are loads of net7391, a BUFx6f at x 152.6 um whose loads stand
100 to 118 um away (67 ps at the driver). The fourth, _37452_/A1 at 322.7
ps, is driven by a scan flop over 57 um. The flow's extraction gives the
same slews as sign-off's, and they were there already after the
function-mode round (325.5 ps on ``12_eco.odb``), whose repair_design at
the 5% margin did not take net7391. Commit 3a13bcb adds a last round on
the routed top, ``flow/stages/eco_slew.tcl``: repair_design again, then
every load still over 304 ps is split off behind a BUFx4f half way to
the loads, hold is repaired and what changed is routed. In the second
pass it split two nets, added 3 cells and routed 28 nets again with 0
violations (1,607 s).

3. Results
==========

From the second pass's log::

   build-top: exit 0 in 1762 s
   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lantana_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed, the new reset_to_ready among them::

   PASS reset_to_ready SS: grant_ready falls 618.7 ps after eq_rst_n, 1768 allowed
   PASS reset_to_ready TT: grant_ready falls 426.8 ps after eq_rst_n, 1768 allowed
   PASS reset_to_ready FF: grant_ready falls 315.6 ps after eq_rst_n, 1768 allowed

.. table:: Top sign-off figures, r023 against r024

   ==============================  ===============  ===============
   Figure                          r023 (1.2)       r024 (1.3)
   ==============================  ===============  ===============
   setup at SS                     +14.3 ps         +5.7 ps
   hold, worst                     +8.9 ps          +9.9 ps
   synthesized cells               31,011           30,976
   cell area                       5,497.2 um2      5,528.5 um2
   power                           235.34 mW        235.63 mW
   IR drop VSS                     1.624%           1.626%
   IR sum VDD / VSS                1.715 / 1.998%   1.716 / 2.000%
   hold buffers                    0.73%            0.77%
   ==============================  ===============  ===============

The lane is r023's, and its sign-off run gave r023's figures. The top's
eq_rst_n to grant_ready path runs through seven shift-mode hold buffers
on the synchronizer's reset input, which shift-mode repair added for the
removal check there.

4. Not run
==========

``signoff run --release`` was not run on these databases before the
session's time ran out, so release 1.3 is signed off but not released.
The sign-off runs of this record used the bench of commit a54e5de, which
lacks the new reset_eq checks; those ran in CI and in the bench runs of
the RTL only, not in gate-level simulation of r024's netlist.
