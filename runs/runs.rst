.. ----------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ----------------------------------------------------------------------

==================
Lantana-EQ runs
==================

1. Runs
=======

Each run below is recorded with the commit of its inputs. Slack is at SS
with 5% OCV and the specification's uncertainty, with parasitics estimated
from placement. Runs 2 and 3 are before the clock tree (ideal clocks), where
hold means little. Run 4 is after the tree, with hold at FF. Area is standard-cell area without
macros. Runs that decided something have a record of their own.

.. table:: Runs

   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======
   Run   Commit       Level       Stage reached  WNS (ps)  TNS (ps)   Hold     Overflow  DRC    Area (um2)   Record
   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======
   1     uncommitted  eq_lane     synthesis      n/a       n/a        n/a      n/a       n/a    4,176.7      r001
   2     c1d5d59      eq_lane     detail place   +5.8      0.0        +2.6     n/a       n/a    4,030.0      r002
   3     c1d5d59      lantana_eq  detail place   +5.1      0.0        +20.6    n/a       n/a    4,223.8      r002
   4     7a02358      eq_lane     shift hold     +17.1     0.0        +13.9    n/a       n/a    4,300.5      r003
   5     094b6c1      eq_lane     final          -15.7     -43.3      -1.8     0         0      4,304.5      r004
   6     094b6c1      lantana_eq  clock tree     -597.7    -3,120     -103.3   n/a       n/a    n/a          r005
   7     824cd07      eq_lane     sign-off       +19.3     0.0        +8.6     0         0      4,404.1      r006
   8     5b1f67b      lantana_eq  clock tree     +7.1      0.0        +8.4     768       n/a    4,807.0      r007
   9     9873230      lantana_eq  global route   -96.9     -142.3     +10.3    0         n/a    4,818.6      r007
   10    e03e590      lantana_eq  final          -1,525.2  -505,355   +7.5     0         0      5,090.4      r008
   11    ce910cc      lantana_eq  clock tree     -6.0      -6.0       +8.9     n/a       n/a    4,804.5      r008
   12    ce910cc      lantana_eq  global route   +10.7     0.0        +10.3    0         n/a    4,843.9      r008
   13    ba56397      lantana_eq  sign-off       -3.1      -4.2       -7.6     0         764    4,858.8      r008
   14    94b55a1      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r009
   15    94b55a1      lantana_eq  global route   -11.5     -20.9      +10.4    0         n/a    4,846.9      r009
   16    77d35d6      lantana_eq  repair 1       +7.9      0.0        -13.7    n/a       0      4,866.3      r009
   17    5fa4daa      lantana_eq  repair 2       +7.7      0.0        -1.8     n/a       0      4,868.1      r009
   18    94b55a1      lantana_eq  detail route   -12.5     -34.6      -5.2     n/a       0      4,864.4      r009
   19    80b1a47      lantana_eq  repair 1       -7.1      -10.4      +8.0     n/a       0      4,868.0      r010
   20    80b1a47      lantana_eq  sign-off       -7.2      -10.6      +10.7    0         0      4,865.7      r010
   21    d48a0da      lantana_eq  flop swap      +11.0     0.0        +10.7    n/a       n/a    4,865.7      r010
   22    be4c600+     lantana_eq  power grid     n/a       n/a        n/a      n/a       n/a    n/a          r012
   23    7425278      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r011
   24    60806c8      lantana_eq  clock tree     +9.2      0.0        +9.6     n/a       n/a    4,843.8      r011
   25    52ae952      lantana_eq  global route   +10.1     0.0        +10.1    0         n/a    4,882.3      r011
   26    52ae952      lantana_eq  detail route   -1.1      -1.1       +2.8     n/a       2      n/a          r011
   27    97fcf5e      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r013
   28    1f1e8eb      lantana_eq  clock tree     -159.2    -159.2     +6.9     n/a       n/a    4,945.6      r013
   29    292b1f1      lantana_eq  clock tree     +10.6     0.0        +6.9     n/a       n/a    4,979.3      r013
   30    292b1f1+     lantana_eq  global route   +10.1     0.0        -5.2     n/a       n/a    5,013.8      r013
   31    b5d5572      lantana_eq  global route   +10.0     0.0        +10.1    0         n/a    5,000.3      r013
   32    7d18b1f      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r014
   33    fc6e833      lantana_eq  sign-off       +3.6      0.0        +9.3     0         2      5,021.8      r014
   34    c0232a4      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r015
   35    10049d3      eq_lane     sign-off       +11.3     0.0        +2.1     0         0      4,389.6      r016
   36    10049d3      lantana_eq  sign-off       +8.3      0.0        +12.4    0         12     5,015.2      r016
   37    1ae7702      eq_lane     sign-off       +21.7     0.0        +8.8     0         0      4,396.4      r017
   38    1ae7702      lantana_eq  sign-off       +7.8      0.0        +10.7    0         0      5,018.2      r017
   39    5a6e677      eq_lane     sign-off       +21.7     0.0        +8.8     0         0      4,396.4      r018
   40    5a6e677      lantana_eq  sign-off       +6.0      0.0        +10.5    0         0      5,019.9      r018
   41    f9e6705      ECO top     detail route   n/a       n/a        n/a      0         n/a    n/a          r019
   42    d8cbdde      eq_lane     sign-off       +21.7     0.0        +8.8     0         0      4,396.4      r020
   43    d8cbdde      lantana_eq  finish         n/a       n/a        n/a      0         n/a    5,019.9      r020
   44    424ae34      ECO top     detail route   n/a       n/a        n/a      0         n/a    n/a          r020
   45    50e0199      ECO top     sign-off       -501.1    n/a        +8.6     0         0      5,122.0      r021
   46    1b26c39      eq_lane     sign-off       +21.7     0.0        +8.8     0         0      4,396.4      r022
   47    1b26c39      ECO top     sign-off       -32.6     -2,789     +6.0     0         0      5,107.3      r022
   48    023c229      eq_lane     sign-off       +11.4     0.0        +6.5     0         0      4,383.0      r023
   49    023c229      lantana_eq  sign-off       +14.3     0.0        +8.9     0         0      5,497.2      r023
   50    a54e5de      lantana_eq  sign-off       +6.1      0.0        +10.3    0         0      5,528.2      r024
   51    3a13bcb      eq_lane     sign-off       +11.4     0.0        +6.5     0         0      4,383.0      r024
   52    3a13bcb      lantana_eq  sign-off       +5.7      0.0        +9.9     0         0      5,528.5      r024
   ====  ===========  ==========  =============  ========  =========  =======  ========  =====  ===========  ======

Run 1 is the first synthesis of the full lane at FFE_TAPS 5, made on the RTL
that commit 26695d1 then landed with FFE_TAPS 4. Runs 5 and 7 are timed by
sign-off on extracted parasitics; run 5's hold figure is shift mode at FF,
run 7's the worst over both modes and every corner. Run 7 is a whole
sign-off run, SIGNOFF PASS. Run 8's overflow is from a trial global route
of its clock-tree database with five iterations. Runs 10 and 13 are timed
by the flow on extracted parasitics; run 10 routes run 9's database after
shift-mode hold repair, and run 13 is the second build of r008, routed
with the flow of commit ce910cc and finished with that of commit ba56397;
its figures are sign-off's (hold: shift mode at FF; DRC: M7 width markers
in the deck's sampled windows). Run 14 is the lane of ``make signoff``
from the frozen RTL, a whole sign-off run, SIGNOFF PASS; run 15 the top
of the same run at global routing, on the flow's estimates. Run 16 is
the repair stage's first function-mode round on run 13's routed
database, run 17 its second round on run 16's; their setup and hold are
from sign-off's ``--only`` runs (hold: the worst of both modes at FF,
shift mode in run 17) and their DRC figure the router's violations.
Run 18 is the top of ``make signoff`` routed on the new grid, timed by
the repair stage on its own extraction before repair (function mode).
Run 19 is the first repair round of ``make signoff`` at 80b1a47, timed by
the second round on its own extraction (function mode). Run 20 is that
run's top after its three repair rounds, a whole sign-off run (hold: the
worst of both modes; DRC: sign-off's deck). Run 21 is run 20's database
with one launching flop swapped to SLVT, judged by sign-off's
``--only slack,corners,electrical``. Run 22 is the grid study of r012 on a
placed top, with the grid as landed in commit 60806c8. Run 23 is the
lane built from an empty folder on a new machine, a whole sign-off run,
SIGNOFF PASS with r009's figures. Runs 24 and 25 are the top built on
run 23's lane with each port's own registers, the new grid, and the trim
at global routing of commit 52ae952 (run 25 only), on the flow's
estimates. Run 26 is run 25 routed in detail, judged by sign-off's
``--only ir,routing,slack`` (DRC: the routing check's Min_Area markers);
two SRAM clocks were open on it, so its slack leaves their paths out and
its ir check did not run. Run 27 is the lane of ``make signoff`` from an
empty build folder, a whole sign-off run, SIGNOFF PASS with r011's
figures, and SIGNOFF PASS again with ``--release``. Runs 28 to 31 are the
top of the same run and the two builds after it in its folder, on the
flow's estimates: run 28 stopped at global routing, run 29 adds the
repeaters at detailed placement, run 30 routes run 29's tree with the
clock group trim at global routing and a closing incremental route after
its last pass (not landed; its overflow was not kept), and run 31 routes
it with no trim at global routing. Runs 32 and 33 are both levels of
``make signoff`` from an empty build folder in r014, each a whole
sign-off run: the lane SIGNOFF PASS with r011's figures (and SIGNOFF PASS
with ``--release``), the top SIGNOFF FAIL on the static drop in its edge
bands, two M8 spacing markers and clock slew at TT (DRC: sign-off's
deck; the router left 0 violations). Run 34 is the lane of r015's ``make
signoff``, SIGNOFF PASS and SIGNOFF PASS with ``--release``; its top was
not judged. Runs 35 and 36 are both levels of r016's ``make signoff``
from an empty build folder, each a whole sign-off run: the lane SIGNOFF
PASS, the top SIGNOFF FAIL on one gate-level latency run and 12 M8.L.1
markers (DRC: sign-off's deck). Runs 37 and 38 are both levels of r017's
``make signoff`` from an empty build folder, each a whole sign-off run:
the lane SIGNOFF PASS (and SIGNOFF PASS with ``--release``), the top
SIGNOFF FAIL on one pin over the slew limit at SS, with gate-level
simulation, DRC (sign-off's deck, 0 markers) and every other check
passing. Runs 39 and 40 are both levels of r018's
``make signoff`` from an empty build folder, with the top's 5% slew
margin, each a whole sign-off run: SIGNOFF PASS at both levels, DRC
(sign-off's deck) 0 markers at both. Run 41
is the grant path ECO of release 1.2 tried on r018's routed top (the
start taken as built), stopped in its patch routing. Runs 42 to 44 are
r020: the lane and the start top built from an empty build folder at
commit d8cbdde, the lane's sign-off run inside ``make signoff`` (SIGNOFF
PASS, r018's figures), the start top equal to release 1.1 in every
recorded figure and not signed off again, and the ECO top of ``make
signoff`` at commit 424ae34, which had not reached its repair rounds
when this table was written. Run 45 is r021's ECO top, ``make signoff``
on a copy of r020's build folder, stopped twice in its function-mode
round and started again at commits f38d05f and 50e0199: SIGNOFF FAIL on
setup (WNS at SS from sign-off, which reports no TNS), slew on 19 patch
pins and one unmatched frozen except entry; its lane, judged in a run of
its own, gave SIGNOFF PASS with r018's figures. Runs 46 and 47 are r022's
``make signoff`` on a copy of r021's folder, with the patch placed by
the global placer, started again once at commit 1b26c39: the lane
SIGNOFF PASS with r018's figures, the ECO top SIGNOFF FAIL on setup at
SS alone (TNS from sign-off's sum over the endpoints that miss). Runs 48
and 49 are both levels of r023's ``make signoff`` from an empty build
folder, release 1.2 built from its RTL (the eight-entry grant FIFO and the
three repairs), each a whole sign-off run: SIGNOFF PASS at both levels,
DRC (sign-off's deck) 0 markers at both. Run 50 is r024's first top, release 1.3
built at commit a54e5de around r023's lane: SIGNOFF FAIL on four pins
over the slew limit at SS alone. Runs 51 and 52 are r024's ``make
signoff`` again after the slew round of commit 3a13bcb, each a whole
sign-off run: SIGNOFF PASS at both levels, the lane r023's database.
