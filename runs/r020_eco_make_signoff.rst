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
