.. ----------------------------------------------------------------------
.. r011_fixes_at_cause.rst
.. Both levels from an empty folder, with r010's misses fixed at cause
.. ----------------------------------------------------------------------

=========================================================================
r011: both levels from an empty folder, with r010's misses fixed at cause
=========================================================================

This record covers a build of both levels in an empty folder on a new
machine (15 cores, 48 GiB), with the fixes for r010's top setup miss,
its clock group trim and its static drop, and the changes that bring
``make signoff`` towards one session. The lane was built at commit
7425278 (Makefile threads pinned at 8, and 12 for routing). The top
was then built at commit 60806c8 with the lane's results held as built
(``make -o`` on the lane's views and final files), and its global
routing stage again with the trim of commit 52ae952. Other runs shared
the machine throughout, so the stage times are upper bounds.

1. Lane
=======

The lane's stages from the empty folder::

   eq_lane: synth -> 1_synth.v in 44 s
   eq_lane: floorplan -> 2_floorplan.odb in 11 s
   eq_lane: pdn -> 3_pdn.odb in 31 s
   eq_lane: scan_swap -> 4_scan.odb in 30 s
   eq_lane: global_place -> 5_gpl.odb in 186 s
   eq_lane: scan_stitch -> 6_stitch.odb in 19 s
   eq_lane: detail_place -> 7_dpl.odb in 62 s
   eq_lane: cts -> 8_cts.odb in 256 s
   eq_lane: global_route -> 9_grt.odb in 626 s
   eq_lane: shift_hold -> 10_shift_hold.odb in 102 s
   eq_lane: detail_route -> 11_drt.odb in 2600 s
   eq_lane: finish -> final.odb in 128 s
   eq_lane: stream -> final.gds in 8 s

With its three timing views the lane took 72 minutes, against over two
hours in r009 at four and eight threads. Detailed routing is most of
it: 10,794 violations after the first pass, 61 after the fourth and
none after the sixth. Its sign-off run (20 minutes) gave r009's figures
to the last digit, although the thread counts changed::

   SIGNOFF PASS eq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The worst hold is again shift mode at FF, ``scan_in[1]`` into
``u_elastic_buffer.entries[709]`` at +2.1 ps, under the 5 ps that the
lane keeps for flat timing (specification, Section 5.1). The flow
repairs shift-mode hold at global routing with a 15 ps margin, so this
input lost 13 ps between the global routes and sign-off. Two fixes were
tried:

- A shift-mode repair round on the routed lane (``eco.tcl``, extracted
  parasitics). It read +6.5 ps at FF before repair and added 44
  buffers, but its detailed routing swept the whole lane again: the
  first pass alone took 20 minutes at three threads, close to a full
  route. It was stopped, and the stage is not in the flow.
- A shift-mode margin of 20 ps at the shift hold stage, 5 ps for flat
  timing plus the 13 ps lost plus 2 ps. On r011's global routes it added
  677 shift-mode buffers against 113, and the lane's hold buffers rose
  from 4.07% to 4.96% of cell area. Routed (1 h 42 min at four threads
  beside the top) and judged by sign-off's slack check, the path read
  +1.9 ps at FF, so the margin moved it not at all, and it was taken out
  again.

The margin cannot reach this path, for two reasons found on the routed
lane in OpenSTA. With ``scan_en`` held at 1, as sign-off holds it, the
entry's clock gate passes no rising edge in OpenSTA, so the path is
untimed (``No paths found``); the flow therefore repairs shift mode with
``scan_en`` free, where the capture clock comes through the gate's
normal arc. There it reads +6.1 ps at FF on the extracted parasitics:
the launch reference (``u_record_port.close_onu[2]`` on the eq_clk tree,
the register at the mean arrival) and the capture clock (three buffers
below the entry's gate on the adc_clk tree) move apart between the
global routes and extraction, and sign-off's own timing of the gated
clock reads 4 ps less again::

   hold/shift/FF 0.001909 ns (at least 0), scan_in[1] to u_elastic_buffer.entries[709]$_DFF_P_/SI

In shift mode at FF the lane's register-to-register paths keep +11.5 ps
at least, and the only paths under 5 ps start at input ports
(``scan_in[1]`` +2.1 ps, ``end_onu[6]`` +7.5 ps). The specification
(Section 5.1) now states that the 5 ps margin covers the
register-to-register paths, which flat timing times inside the top, and
that a path from a lane input keeps none beyond zero in the lane's own
run, because its hold rests on the top's driver of the pin, which the
top's sign-off times through the lane's timing model.

2. Top setup into the lanes
===========================

r010's two setup misses started at one register, ``end_win[2]``, that
drove ``ld_win[2]`` of lanes 7 and 3 some 330 um apart. Each port's
record controller loads ``ld_onu``, ``ld_rate``, ``ld_pre`` and
``ld_win`` from the same delayed message fields, and flat synthesis
merged the eight ports' copies into one. Synthesized with every register
kept, the top has 36 more word registers than without; the four fields
of seven ports account for 28 of them, and the other eight are the
decision bank's output words split per port, which are not merges.
Commit be4c600 marks those four registers ``keep`` per port before
flattening (``port_register_wires`` in the top's setup), so that
``end_win`` now has 24 bits, three per lane.

Placed by the flow, every driver of a lane's ``ld_*`` and ``end_*`` pins
lies within 62 um of the pin (8 to 62 um by lane, after the tree),
against 330 um in r010.

Every top stage now reports the data arrival at each lane input against
the lane's input window of 10 to 200 ps after its registers' mean clock
(``reports/*.lane_inputs.rpt``). On this build::

   7_dpl:  lane inputs: latest 519.7 ps at SS (budget 200), ..., ideal clocks
   8_cts:  lane inputs: latest 560.7 ps at SS (budget 200), earliest -20.8 ps at FF (budget 10), 755 pin checks outside
   9_grt:  lane inputs: latest 560.6 ps at SS (budget 200), earliest -7.2 ps at FF (budget 10), 721 pin checks outside

Late are ``eq_rst_n`` (one net from the reset tree to all eight lanes,
288 to 561 ps), ``cfg_*`` from the register block at the spine's west
end (up to 328 ps) and ``ld_record`` from the SRAM read registers (up
to 333 ps). Early, by a few picoseconds at FF, are ``ld_*`` and
``end_*`` from the per-port registers, which now stand beside their
lanes. Timing closes through the lane's timing model, which carries the
lane's real paths from each pin (setup +10.1 ps and hold +10.1 ps at
global routing), so these are breaches of the lane's input window rather
than timing misses; they mean that the lane's own sign-off does not
cover these pins at their real arrival, and flat timing does.

3. Clock group trim
===================

The trim of the column and edge groups now takes stages out as well as
adding them (commit b0d6520), and runs at global routing as well as in
the routed repair round. Its first form at global routing stopped the
repair that follows with ``[ERROR EST-0104] inconsistent parasitics
state``: cells that go in or out under the global-route estimate stop
the next repair, as r008's shift clock balance had found. The trim now
edits on placement estimates and routes the changed nets again before
it measures, up to three passes (commit 52ae952). A stage in or out
reroutes the tap net that the group shares with its lanes, which moved
the lanes' arrival and the other groups' by up to 38 ps after the first
pass, so the second pass corrected them:

.. table:: Clock groups against their lanes' mean arrival at SS, global routing

   ==============  =====  =======  =======  =======  ==========  ===========
   Group           Sinks  Pass 1   Pass 2   Pass 3   Before (ps) After (ps)
   ==============  =====  =======  =======  =======  ==========  ===========
   column0         1197   -1       +1       0        +22.3       +5.1
   column0_north   16     +1       -1       0        -33.9       +4.7
   column0_south   18     0        +1       0        -1.7        +6.3
   column1         2738   0        0        0        +2.0        +2.0
   column1_north   116    +1       0        0        -25.1       -4.5
   column1_south   114    +1       0        0        -26.4       -5.8
   column2         1716   0        0        0        +10.7       +6.9
   column2_north   8      +2       -2       0        -36.4       +3.1
   column2_south   8      +2       -1       0        -37.2       +5.9
   column3         547    0        0        0        +1.1        +1.1
   ==============  =====  =======  =======  =======  ==========  ===========

Every group ends within 7 ps of its lanes' mean, against r010's 27 to
48 ps before its first repair round. The stage counts from 22.7 ps, the
smallest routed delay per stage of the groups with two stages or more.
After the repair, the global routes read setup +10.1 ps at SS and hold
+10.1 ps at FF, with no overflow:

.. table:: Top timing by stage (flow estimates)

   ==============  =========  =========  =========  ========
   Stage           WNS (ps)   TNS (ps)   Hold (ps)  Overflow
   ==============  =========  =========  =========  ========
   7_dpl           +1.2       0.0        ideal      n/a
   8_cts           +9.2       0.0        +9.6       n/a
   9_grt, before   -16.9      -679.8     -21.4      0
   9_grt           +10.1      0.0        +10.1      0
   ==============  =========  =========  =========  ========

Because the groups stand near their targets before detailed routing,
the top now has one function-mode repair round on the routed database
and one shift-mode round (commit 502fdd9), against two and one in r010.

4. Power grid
=============

The top was built on the grid of record r012 (commit 60806c8): M9
straps on the bump columns, and M8 straps between the lane rows' supply
pin pairs, uncut across the lanes. r012 measured it on a placed top at
1.178% on VDD and 1.457% on VSS, against 1.804% and 2.491% for r010's
grid by the same analysis. Sign-off's ir check could not judge it on r011's routed top (Section 5).

5. Detailed routing and what sign-off found
===========================================

The top's shift hold stage added 245 buffers (338 s) and its detailed
routing took 3,168 s at 12 threads beside other runs, with no violation
left. The routed database went through the finish stage in a copy and
into sign-off's ``--only ir,routing,slack``::

   OPEN  slack        44 of 45 items passed, 289 s
           fail setup/func/SS: -0.001113 ns (at least 0), u_registers.selected_port[0]$_DFFE_PP_/QN to response_data[26]$_DFFE_PP_/D; 1 of 15399 endpoints miss
   ERROR ir           0 of 1 items passed, 326 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: CHECK phase_before_burst             FAIL  14 passed, 2 missed
   FAIL  routing      5 of 6 items passed, 838 s
           fail rules/Min_Area/M1: 2 in .../routing/violations.txt: gen_port_0__u_record_ram_u_sram_clock_0_out at 59.949 110.745 um, gen_port_4__u_record_ram_u_sram_clock_0_out at 60.129 111.087 um

The lane inputs no longer miss: the worst setup path is one AHB response
register, before any repair round. But the gate-level workload missed
the trained phase and the stored record of ports 0 and 4, the two ports
whose SRAM clock buffers hung on column 0's first delay stage. The trim's
first pass at global routing took that stage out and handed its input to
the next stage alone, so the two SRAM clock buffers were left with an
open input, their wires ended in M1 stubs (the two Min_Area markers),
and the finish stage removed them as dead. The stage removal now hands
every load of the stage's output to its input, SRAM clock buffers
included, and the trim fails if an SRAM clock no longer reaches the
eq_clk port (commit 154cc25); that check fails on the first form and
passes on the second, on r011's tree. With the SRAMs of two ports
unclocked, this database's slack and its drop are no guide, and the ir
check did not run. The global routing stage, run again on r011's tree
with the fix (1,500 s), took the same stages in and out in the same
three passes, found every SRAM clock reaching eq_clk, left every group
within 7 ps of its lanes' mean (column 0 at +5.6 ps), and read setup
+10.3 ps at SS and hold +10.1 ps at FF after repair. It was not routed
in detail. Its routed wire is 413,926 um.

The function-mode repair round on this database had started, with a
trim on the extracted parasitics that added two stages each to the
north groups of columns 0 and 2 (-40.3 and -37.2 ps at SS), so the
long edge wires still come out some 40 ps faster routed than on the
global routes. It swapped ``u_registers.selected_port[0]`` to SLVT and
met one pin without access (DRT-1231), which the round's retry
handled. It was stopped, since its database carries the open SRAM
clocks.

6. Port buffers, hand-off scripts and scan shift
================================================

Changes made beside the build, each judged on its own trial:

- One BUFx3_ASAP7_75t_SL per sample and adc reset port, fixed under its
  lane pin in band rows that the floorplan adds back after the taps
  (commit 855f58a). On a top placed with r011's lane views and taken
  through the clock tree, the 960 buffers stood within 0.06 um across
  of their pins, and the sample delay from the buffer's input to the
  lane pin was 14.0 to 18.6 ps at SS, 10.4 to 13.2 at TT and 8.3 to 10.0
  at FF, against the 20 ps that the lane's sample window allows for.
  Flat timing on that top passed, with sample hold from the adc_clk
  pin +18.8 ps at FF. Sign-off's port buffer check needs a routed top,
  so the ``tool:`` row stays until one is signed off.
- ``make hold-by-corner``: the lane's hold-buffer area by corner and mode
  on r011's final lane, at most 1.32% at FF in function mode
  (specification, Section 5.2).
- ``make views``: the lane's hand-off views written and read back, 9
  views, its LEF, Liberty and netlist identical to the views that the
  top reads.
- Scan shift on Verilator: the flush of a placed top's 16 chains took
  187 s, against 2,515 s on Icarus, with the same chain lengths and
  verdicts; on r011's lane 79 s against 151 s.
