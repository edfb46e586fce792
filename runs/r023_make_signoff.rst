.. ----------------------------------------------------------------------
.. r023_make_signoff.rst
.. Release 1.2 from its RTL, make signoff from an empty build folder
.. ----------------------------------------------------------------------

=======================================================================
r023: release 1.2 from its RTL, make signoff from an empty build folder
=======================================================================

This record covers ``make signoff RECORD=1`` from a fresh clone of commit
023c229 with ``build/`` linked to an empty folder under ``/var/cache``.
The clone did not move during the run. Commit 023c229 holds release 1.2's
RTL: the eight-entry grant FIFO (commit 584596f, the change that
``eco/rtl.patch`` had carried) and the three repairs of the record
controller's write-back, the phase strobe at a burst's start and the
reset crossings. The commits that landed during the run changed
documents, the bench (new checks in ``latency`` and ``reset_adc``, which
the release runs in Section 5 ran), the constraint check's reading of a
reset synchronizer's first stage and CI, and no input of a stage.
Beside the run ran CI dry runs, bench and mutation runs on two or three
cores, and one strobe-latency measurement on two.

1. The repairs ahead of the run
===============================

Three faults of release 1.1's RTL were repaired in commit 023c229, each
with a test that failed on the RTL before the repair and passes after it.

A write-back that met fetches could be written with the next window's
record, or lost. The record controller took sram_wdata combinationally
from its one store register in the address cycle, one cycle after the
grant, and a st_valid on the grant edge reloaded that register; a
st_valid that came while fetches held a store off replaced it. The
controller now holds two write-backs, each in its slot until the SRAM has
written it. A strobe of the phase could rise in a burst's first read
cycle, because the record port decided it from burst_busy one cycle
ahead, and burst_busy was low in the cycle before the packer took the
first word. The elastic buffer now tells the packer that a first word
enters next, and strobes are held from the first read until the end entry
is read. Each reset synchronizer's asynchronously asserted output fed the
synchronous logic of registers that could take it on different edges, so
the grant FIFO could dispatch a message twice. Each domain's registers
now take their reset through two stages on their own clock.

.. table:: The repairs' tests before and after

   ====================  =================================  ===========================
   Test                  Release 1.1's RTL                  Commit 023c229
   ====================  =================================  ===========================
   windows run,          9 of 48 trials miss, record A      204 passed, 0 missed
   store_meets_fetch     holds B's record; then the
                         controller's assertion
   windows run,          7 of 16 trials miss (without       passed
   back-to-back closes   assertions)
   latency run,          13 of 24 late opens strobed        24 passed
   late_open_held        during the burst
   latency run,          all 6 ports strobed inside B's     6 passed
   shortest_gap_held     read, 4.25 to 4.87 cycles after
                         B's first word
   reset_crossing.py     lane 12 registers, top 28 from     PASS at both levels, one
                         6 signals                          listed exception
   ====================  =================================  ===========================

2. Why a new run
================

The repairs change the lane (elastic buffer and word packer) and, at
the top, the record controllers, the grant FIFO, the AHB slave and the
registers, so an ECO would have had to patch both levels, and the ECO
top of release 1.2 had not closed setup at SS (-32.6 ps, r022). Both
levels were therefore built from the RTL by the flow of release 1.1,
unchanged but for the constraints' comments on the resets. The ECO's
scripts stay in the tree and run at commit 8ef2e1c.

A trial of the same flow on the RTL of commit 584596f (the FIFO alone)
was started first and stopped once the repairs were ready, after the
lane had built in 30 minutes; it decided nothing.

3. Stage times and verdicts
===========================

From the run's own log::

   build-lane: exit 0 in 2180 s
   build-top: exit 0 in 6942 s
   signoff-lane: exit 0 in 6942 s
   signoff-top: exit 0 in 1068 s
   own-rtl: exit 0 in 10190 s
   own-scan-lane: exit 0 in 8010 s
   own-late: exit 0 in 980 s
   own-scan-top: exit 0 in 2048 s
   views: exit 0 in 2048 s
   hold-by-corner: exit 0 in 2048 s
   SIGNOFF PASS eq_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lantana_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The background steps report the time to their collection. The whole run
took 3 hours 6 minutes (02:57 to 06:04 by the machine's clock), against
2 hours 17 minutes for r018, with a larger top and CI dry runs and bench
and mutation runs beside it on a few cores.

The top's stages::

   lantana_eq: synth -> 1_synth.v in 31 s
   lantana_eq: global_place -> 5_gpl.odb in 214 s
   lantana_eq: cts -> 8_cts.odb in 811 s
   lantana_eq: global_route -> 9_grt.odb in 813 s
   lantana_eq: detail_route -> 11_drt.odb in 1685 s
   lantana_eq: eco func -> 12_eco.odb in 1353 s
   lantana_eq: eco shift -> 13_eco_shift.odb in 1405 s
   lantana_eq: finish -> final.odb in 114 s

The lane's detailed routing took 1,129 s and its whole build 36 minutes.
The top's detailed routing ended with 0 violations after its fourth
pass, and no routing attempt stopped on a pin without access.

4. Results
==========

The top's setup at SS on the flow's own estimates and extraction, stage
by stage:

.. table:: Top setup and hold at SS by stage (flow reports)

   ==================  =========  =========  ======
   Stage               WNS (ps)   TNS (ps)   Cells
   ==================  =========  =========  ======
   detail place        -4.3       -36.4      33,223
   clock tree          +9.0       0.0        34,700
   global route        +10.1      0.0        34,980
   routed, before      -3.6       -4.6       35,285
   function round
   final               +14.2      0.0        35,318
   ==================  =========  =========  ======

Sign-off, both levels, extracted:

.. table:: Sign-off figures of r023 against release 1.1 (r018)

   ==================================  ================  ================
   Figure                              r018 (1.1)        r023 (1.2)
   ==================================  ================  ================
   lane setup at SS                    +21.7 ps          +11.4 ps
   lane hold, worst                    +8.8 ps           +6.5 ps
   lane synthesized cells              27,195            26,871
   lane cell area                      4,396.4 um2       4,383.0 um2
   lane power                          19.997 mW         19.907 mW
   top setup at SS                     +6.0 ps           +14.3 ps
   top hold, worst                     +10.5 ps          +8.9 ps
   top synthesized cells               27,879            31,011
   top cell area                       5,019.9 um2       5,497.2 um2
   top power                           234.237 mW        235.34 mW
   top worst slew at SS                298.6 ps          302.0 ps
   top IR drop VDD / VSS               1.329 / 1.637%    1.314 / 1.624%
   ==================================  ================  ================

The lane's worst setup path is inside the FFE
(``u_equalizer.u_ffe.single[30]`` to ``partial_sum[24]``), not in the
repaired buffer and packer. The top's is an output, ``dec4_data[20]``, and
its worst register path runs in a port's statistics
(``gen_port[4].u_statistics.carry_low[1]`` to ``carry_middle[1]``, +18.0
ps). The top grew by 4,132 synthesized cells, most of them the second
write-back slot of each record controller (74 flops a port) and the
FIFO's four added entries.

Every project check of ``make signoff`` passed::

   PASS four_state eq_lane / lantana_eq: every control output known after reset
   PASS reset_crossing eq_lane: every asynchronously asserted reset ends at an asynchronous pin, a synchronizer or an output (0 excepted)
   PASS reset_crossing lantana_eq: ... (1 excepted)
   PASS scan_shift eq_lane: 2 chains flushed at the stitched lengths
   PASS scan_shift lantana_eq: 16 chains flushed at the stitched lengths
   PASS read_views eq_lane / lantana_eq: 9 views read back
   PASS hold_by_corner eq_lane: worst 1.37% of standard-cell area at FF func, limit 8.0%
   PASS hold_by_corner lantana_eq: worst 0.45% of standard-cell area at FF shift, limit 8.0%
   PASS hold_buffers eq_lane: 4.12% / lantana_eq: 0.73% of standard-cell area, limit 8.0%
   PASS slvt_share: eq_lane 4.37%, lantana_eq 10.77%, flat 5.20%
   PASS ir_sum: VDD 1.715%, VSS 1.998% with both levels' drops added
   PASS bump_sources: 408 source points match the final top
   PASS flat_timing: insertion within 595 ps, skew within 100 ps, ... at every corner and mode

Flat timing read eq_clk from 407.4 to 471.6 ps at SS over 31,920
registers (skew 64.2 ps; r018: 48.6 ps), 330.1 to 383.0 ps at TT and
291.0 to 340.5 ps at FF. The top chains hold 2,468 to 2,649 cells
(chain 8 the longest, with the mac_clk registers), against 2,431 to
2,534 in r018; the lane chains are unchanged at 2,028 and 2,027 flops.
The lane's outline came out 0.54 um lower than r018's (99.792 x 79.920
um), and the spine 55.62 um high, because the floorplan sizes the lane
from its synthesized area, which came out smaller (26,871 cells against
r018's 27,195). Whether this machine's tools or the changed RTL account
for the difference was not looked into.

5. Release runs
===============

Both release runs were started at once from the checkout at commit
23fd14f (``runs/signoff.csv`` as this run renewed it), with ``build/``
linked to this run's folder: ``signoff run signoff/eq_lane.toml --release
-j 3 --out build/signoff_release/eq_lane`` and ``signoff run
signoff/lantana_eq.toml --release -j 6 --out
build/signoff_release/lantana_eq``. The checkout's RTL and constraints
were those of commit 023c229, and its bench that of commit 0bc7c81, so
the write-back and strobe tests and the new ``reset_adc`` checks ran in
the release runs' bench and in gate-level simulation on the final
netlists. Commits d4ed4f2 (the ECO top's rows out of
``runs/signoff.csv`` and README text) and a640e2d (documents, pictures)
landed while they ran. The lane::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      22 of 22 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 1396 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        25 of 25 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lantana_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is made from these databases, with both levels signed off.

6. Not checked
==============

The new ``reset_adc`` checks ran in the release runs' bench and
gate-level simulation, not in this run's sign-off, which ran the bench of
commit 023c229 (with the write-back and strobe tests). The reset pulse widths below the
datasheet's minimums, which the bench uses, were not simulated.
