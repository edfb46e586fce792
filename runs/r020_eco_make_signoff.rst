.. ----------------------------------------------------------------------
.. r020_eco_make_signoff.rst
.. Release 1.2's make signoff on a rebuilt release 1.1
.. ----------------------------------------------------------------------

=====================================================================
r020: release 1.2's make signoff on a rebuilt start
=====================================================================

This record covers r020, the first ``make signoff RECORD=1`` of release
1.2. Its build folder, ``/var/cache/lantana-eq/r020build``, was empty when
``make lane-final top-final`` started in a fresh clone of commit d8cbdde,
whose release 1.1 sources and flow equal commit 5a6e677's. That build
ran beside the ECO trials of r019 and took 38 minutes for the lane and
100 for the top. ``make signoff RECORD=1`` then started in a fresh clone
of commit 424ae34 on the same folder. It found both levels' stages up to
date by their content hashes (``build-lane`` 7 s, ``build-top`` 19 s) and
went on to the ECO. So r020 is not one ``make signoff`` from an empty
folder, as release 1.2 asks, but the same stages in two steps.

1. The rebuilt start
====================

The lane's GDS equals release 1.1's (sha256 ec0bbdc4...), and the top's
power grid stage repeated r018's ``3_pdn.odb`` byte for byte. The start
comparison passed on all 33 figures of ``runs/release_1_1_start.csv``,
the placement and supply digests among them, and on the four sign-off
figures of ``runs/signoff.csv`` at commit 87e241d
(``runs/excerpts/r020_start_comparison.txt``)::

   nets                                       34650                     34650
   wire_length_um                        416005.923                416005.923
   supply_VDD_sha256               a311615618eab5fa          a311615618eab5fa
   placement_sha256                749bccc4ba7291bc          749bccc4ba7291bc
   PASS start_figures: build/lantana_eq/final.odb matches r018's 33 figures of release 1.1

``make check-start-bad``, the first step after the start, saw the same
comparison reject the start with one buffer moved by one site
(``runs/excerpts/r020_start_bad.txt``).

2. Patch, placement and leaves
==============================

The patch was the one of r019 on the same start: 521 start registers
rewired, 84 new, 3,447 copied cells and 2,903 dead start cells removed.
The frozen table that this run's query wrote equals the committed
``signoff/lantana_eq_eco.frozen.toml``, so the stage went on. The new
leaves came within 1 ps of their references at SS and FF on placement
estimates (``runs/excerpts/r020_eco_leaves.rpt``).

3. Patch routing
================

The patch changed 4,244 nets, 700 of which had wires in the start; those
lost them, and all 4,244 were routed anew, first globally (no overflow)
and then in detail at 12 threads. The first attempt stopped after 1,348 s
in its third pass on a pin without access, the same one as in r019::

   eco: attempt 1 stopped in 1348 s on 1 pins without access (gen_port\[4\].u_statistics.middle\[35\]$_SDFF_PP0_/SE)

The flow's retry took the wires of the 92 signal nets round that cell and
started over, from the first pass. Its passes left these violations
(passes 11 to 15: 251, 227, 84, 56, 42), and pass 24 left 2, when this
record was closed.

.. table:: Violations after each pass of the second attempt

   ======  ==========  ======  ==========
   Pass    Violations  Pass    Violations
   ======  ==========  ======  ==========
   0       11,695      6       639
   1       2,829       7       598
   2       1,811       8       475
   3       1,089       9       416
   4       877         10      274
   5       736         16      31
   ======  ==========  ======  ==========

From the third pass on each pass took three to five minutes on about
three cores, because the violations stood in one spot. The router's
report after pass 10 (``4_route.drc.rpt-10.rpt``) puts 270 of its 274
markers between 50 and 70 um by 100 and 120 um, round the eq_clk column
0 tap, whose trunk nets (``clknet_0_eq_clk_column0``,
``eq_clk_tap_0_2_out``, ``eq_clk_column0_south_band``) keep double
spacing and appear in most of them. By kind they were 122 end-of-line
keep-outs, 55 shorts, 46 metal spacings, 37 end-of-line spacings, 11 cut
spacings and 3 cut shorts. The patch stood at 50 to 60% in that spot.
Since r020 the placement keeps the patch out of bins with a start clock
buffer, and out of their neighbours round a trunk with its own routing
rule, and spreads it to 45% (commit 00a4f0c). A later round's first
attempt now also routes again the nets round any pin that stopped an
earlier attempt (commit d628d76).

4. Not reached
==============

This record was closed while the second attempt of the patch routing was
still running, so r020 gives no figure of release 1.2's routed top. The
repair rounds in function and shift mode, the start's fill, the finish,
GDS and views, the clock arrivals after the patch, the ECO top's sign-off
run (with ``equiv``, ``rtl``, ``frozen``, gate-level ``grant_rate`` and
the goal of 0.727 messages per mac_clk cycle) and its own checks (scan
flush of chain 8 at 2,614 cells, hold buffers, SLVT, flat timing, IR sum,
bump sources, views, hold by corner) did not run. The release runs of
release 1.2 were not made, and ``runs/signoff.csv`` holds no row of
``lantana_eq-eco``.

The steps of ``make signoff`` that did end passed.

.. table:: Steps of r020's make signoff that ended

   ===============  ========  ==================================================
   Step             Time (s)  Outcome
   ===============  ========  ==================================================
   build-lane       7         up to date
   build-top        19        up to date (the start)
   check-start-bad  26        the moved cell rejected, as it must
   signoff-lane     1,110     SIGNOFF PASS, 25 checks, r018's figures
   own-scan-lane    58        2 chains flushed at 2,028 and 2,027 flops
   own-rtl          n/a       four-state of the lane and of the patched top pass
   ===============  ========  ==================================================

The times of the two background steps are read from their logs' dates,
since the run had not printed them.

The mac_clk mean arrival on the start, which sets the grant port budgets,
is 485.2 ps at SS, 376.5 at TT and 316.3 at FF over its 114 registers
(``flow/eco/clocks.tcl`` on r018's final top and SPEF). Its value after
the patch is not measured yet.
