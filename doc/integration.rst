.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for placing Lantana-EQ on a chip
.. ----------------------------------------------------------------------

===============================
Lantana-EQ integration notes
===============================

1. Design
=========

Lantana-EQ (``lantana_eq``) is a hard block of 439.56 x 219.78 um in ASAP7.
It holds eight lane partitions (``eq_lane``), one per 50G-PON port, in two
rows of four around a spine with the eight record SRAMs and the top logic.
Each lane's outer edge faces its port's front end, which sends samples with
their own clock and receives the timing phase. Decisions leave on the east
edge toward the FEC, and the MAC, the AHB-Lite fabric, the clock, reset and
scan enter on the west edge. The ports and the behaviour seen at them are
specified in the interface datasheet, and the floorplan, clocking and budgets
are derived in the specification.

Every figure below names the run that measured it, as listed in the table of
runs. r023 built both levels from an empty folder by ``make signoff`` at
commit 023c229, and release 1.2 is made from its databases. r024 built
release 1.3's top around r023's lane (commit 3a13bcb) and signed off both
levels. Figures that name r023 were not measured again in r024.

The RTL of release 1.2 differs from its freeze at commit f15c319 in the
changes listed below. The specification, Section 11, gives their reasons and
the tests that cover them.

.. table:: Changes since RTL freeze

   ===========================  ============================================================
   Unit                         Change
   ===========================  ============================================================
   record port                  a burst is taken as closed at its start only when a close
                                arrives in that same cycle
   grant FIFO                   eight entries in place of four
   registers                    ID revision 0x02, so the ID reads 0x4C45_0204 with FFE_TAPS
                                at 4
   record controller            a write-back holds its address and data until the SRAM has
                                written them
   word packer, elastic buffer  no phase strobe from a burst's first read until its end
                                entry is read
   grant FIFO, AHB slave,       each domain's registers take their reset through a
   registers, elastic buffer    two-stage synchronizer on their own clock
   grant FIFO, reset tree       grant_ready falls as soon as eq_rst_n falls
   ===========================  ============================================================

Eight ports with windows of 32 eq_clk cycles need 0.73 grant messages per
mac_clk cycle. The grant FIFO of eight entries sustains one, so grant_ready
stays high when the MAC sends in every cycle (interface datasheet, Section
6.2).

.. figure:: images/lantana_eq_routed.png
   :width: 100%

   The routed top of r023 (``final.odb``), with the lanes as abstracts.

.. figure:: images/eq_lane_r023_placed_units.png
   :width: 100%

   The placed lane of r023 (``7_dpl.odb``), its cells coloured by unit. The
   outer edge, with the sample pins, is at the top. Decisions, records and
   eq_clk enter on the inner edge at the bottom.

2. Outline and pins
===================

2.1 Outline
-----------

The die is fixed since RTL freeze and is held by the sign-off
configuration's die area goal. The lane's height follows from its cell area,
and the spine takes the height left between the two rows. The outline below
is that of r023.

.. table:: Outline

   ====================================  ===========================================
   Item                                  Value
   ====================================  ===========================================
   die                                   439.56 x 219.78 um (96,606 um2)
   lane                                  99.792 x 79.920 um
   north row (lanes 0 to 3)              R0, y from 137.70 to 217.62 um
   south row (lanes 4 to 7)              MX, y from 2.16 to 82.08 um
   channels (west, between lanes, east)  8.0 um
   spine                                 55.62 um, y from 82.08 to 137.70 um
   SRAM                                  16.72 x 42.00 um, upright, 2.0 um keep-out
   signal layers                         M1 to M7 (lanes M1 to M6)
   supply layers                         M8 and M9 over the whole die
   ====================================  ===========================================

The block must be placed R0, MX, MY or R180 on the chip. Gates in this kit
run one way, so a rotation by 90 degrees is not allowed. Every layer from M1
to M9 is used over the die, so the chip must route no signal across the block.
The edges named below are those of the block at R0.

2.2 Pins
--------

Signal pins are 0.024 x 0.240 um rectangles on the die edge, M5 on the north
and south edges and M4 on the west and east edges. They are listed by edge
below.

.. table:: Pin sides

   ======  =====  ==============================================  =====================================
   Edge    Layer  Ports                                           Position
   ======  =====  ==============================================  =====================================
   north   M5     smpN_*, adc_clkN, adc_rstN_n, phsN_* (N 0-3)    over lane N's own pins
   south   M5     smpN_*, adc_clkN, adc_rstN_n, phsN_* (N 4-7)    over lane N's own pins
   west    M4     eq_rst_n, eq_clk                                y 1.74 and 3.23 um (southwest corner)
   west    M4     scan_en, scan_in, scan_out                      y 83.2 to 94.9 um
   west    M4     mac_rst_n, mac_clk, grant_*                     y 95.2 to 103.2 um
   west    M4     hresetn, hclk, AHB-Lite                         y 103.5 to 136.5 um
   east    M4     decN_data, decN_valid (N 0-7)                   y 83.2 to 136.6 um
   ======  =====  ==============================================  =====================================

Sample, sample clock and reset pins stand right over the lane pins that they
drive. Each sample and adc reset pin drives one BUFx3_ASAP7_75t_SL in the
edge band under it, which drives the lane pin, so the chip's wire to the pin
loads that buffer alone; the sample clocks go straight to the lanes' own
trees. The exact coordinates are those of the
routed database (``final.def``).

3. Power
========

3.1 Supply pins and grid
------------------------

VDD and VSS enter on M9. The M9 straps run north to south over the whole die,
1.6 um wide, on the bump columns: VDD straps at x = 10k um and VSS straps at
x = 10k + 5 um, so every pad of the pattern below lies over two straps of its
rail. They are the block's supply pins, and the chip's bumps or upper grid
must land on them. Below them, M8 straps run east to west in the bands
between the lane rows' pairs of M6 supply straps, alternating nets, so that
no stack of the other net cuts them inside a lane. The spine and channels
have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and each SRAM
has an M5 grid over its M4 supply pins. A lane's supply pins are its own M6
straps, which the M9 straps reach through via stacks at most three cuts
wide. The grid is built by ``flow/lantana_eq/pdn.tcl``.

3.2 Bump pattern
----------------

Sign-off computes static IR drop with the supply entering through 16 um bump
pads on a 50 um grid per rail. The pad centres are listed below.

.. table:: Modelled bump pads

   ====  ==============================  =====  ==============
   Rail  Pad centres (um)                Pads   Source points
   ====  ==============================  =====  ==============
   VDD   (25 + 50i, 25 + 50j)            36     216
   VSS   (50 + 50i, 50 + 50j)            32     192
   ====  ==============================  =====  ==============

Only pads wholly inside the die are counted. Each M9 strap of the rail under
a pad is fed at the pad's centre line and 6 um to either side. The points
are written into the top's sign-off configuration by
``scripts/bump_sources.py``, which also checks them against the routed
straps. A chip whose bumps are sparser than this pattern must run the
block's IR analysis again with its own sources.

3.3 Static IR drop
------------------

The specification's 3% per rail is shared between the levels, because their
drops add. The shares and the measured drops are listed below. Sign-off takes
the power of the sustained workload, with each SRAM at 3 mW.

.. table:: Static IR drop

   ========================  ======  ==================  ==================  ======
   Level                     Share   VDD                 VSS                 Run
   ========================  ======  ==================  ==================  ======
   top                       2.5%    1.314%              1.624%              r023
   lane                      0.5%    0.401%              0.374%              r023
   sum of both levels        3%      1.715%              1.998%              r023
   ========================  ======  ==================  ==================  ======

The top's figures are sign-off's on r023's routed top and cover the whole
die, the edge bands included. The worst VDD drop lies at eq_clk_trunk_0, near
(5.08, 3.51) um, and the worst VSS drop at port 0's record SRAM, near
(20.36, 109.68) um. The lane's figures are those of its own sign-off, and the
sum is formed by ``scripts/ir_sum.py``. Both levels meet their shares and the
sum meets the 3%. The block draws 235.34 mW in the workload (r023), of which
each lane takes about 19.9 mW.
The 3% is counted from the modelled pads, which are held at the nominal
supply. Drop ahead of them, in the package, the bumps and the chip's own
distribution, is not in these figures and must be covered by the chip's
budget.

4. Clocks
=========

4.1 Entry points
----------------

Each clock enters on its own pin, as listed below. Every crossing between
the clocks is asynchronous, and adc_clkN, which has the period of eq_clk,
is treated as asynchronous as well.

.. table:: Clock pins

   =========  ========  ======================  ==================================================
   Clock      Period    Pin                     Tree
   =========  ========  ======================  ==================================================
   eq_clk     0.884 ns  west, southwest corner  trunk up the west channel, H-tree along the spine
                                                to four column taps, then each lane's own tree
   adc_clkN   0.884 ns  over lane N             lane N's own tree, no top buffer
   mac_clk    1.286 ns  west                    local tree behind delay stages at the pin
   hclk       2.5 ns    west                    local tree behind delay stages at the pin
   scan_clk   10 ns     every clock pin         shift mode only (Section 7)
   =========  ========  ======================  ==================================================

The delay stages on mac_clk and hclk bring their registers to eq_clk's mean
arrival at FF, so that the trees meet edge to edge when one test clock drives
every pin in shift. Each SRAM clock pin hangs on a node about 50 ps (at FF)
ahead of the registers that launch its inputs.

4.2 Insertion and skew
----------------------

eq_clk's arrival from the corner pin at all 31,920 registers of the top and
the eight lanes, in function mode, is given below by corner. The figures are
from the flat timing script on sign-off's netlists and extracted parasitics.

.. table:: eq_clk insertion and skew (r023)

   ======  ===========  ===========  =========  ==================
   Corner  First (ps)   Last (ps)    Skew (ps)  Boundary hold (ps)
   ======  ===========  ===========  =========  ==================
   SS      407.4        471.6        64.2       +86.6
   TT      330.1        383.0        52.9       +54.5
   FF      291.0        340.5        49.5       +36.8
   ======  ===========  ===========  =========  ==================

The limits are 595 ps of insertion and 100 ps of skew, and both are met at
every corner. Boundary hold is the worst hold slack between a lane and the
top. At FF it lies on u_lane0's ld_rate input, from the record controller.
Within a lane, eq_clk reaches the registers 176.8 ps after the lane pin on
average at SS, and the lane's clock skew is 40.1 ps (r023).

The mean arrival of each clock at its registers is listed below, from
sign-off on the extracted netlists in function mode.

.. table:: Mean clock arrival at the registers

   =========  ===============================================  ======
   Clock      Arrival at the registers                         Run
   =========  ===============================================  ======
   eq_clk     405.2, 327.0 and 287.5 ps mean at SS, TT and FF  r023
   adc_clkN   164.7 ps mean at SS, from the lane pin           r023
   mac_clk    454.3, 354.3 and 299.3 ps mean at SS, TT and FF  r023
   hclk       482.7, 373.4 and 312.7 ps mean at SS, TT and FF  r023
   =========  ===============================================  ======

The adc_clk figure is the lane's own sign-off, and the others are the top's.
The port registers of eq_clk lie within 22.8 ps of its mean at SS. The worst
clock pin slew at TT is 31.0 ps against a limit of 60 ps, and none of the
7,366 clock pins exceeds the limit (r023).

5. Port timing
==============

The port budgets below are the specification's. Each counts from its
clock's mean arrival at the block's own registers, not from the pin, so the
logic on the other side of a port must be clocked with the same arrival, or
the insertion of Section 4 added to its own budget. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs drive 4 fF in every mode.

.. table:: Port budgets in function mode

   ===============================================  ========  =========  ==========  ==========
   Ports                                            Clock     Direction  Min (ps)    Max (ps)
   ===============================================  ========  =========  ==========  ==========
   smpN_data, smpN_valid, smpN_first, smpN_phase    adc_clkN  input      40          354
   phsN_data, phsN_valid                            eq_clk    output     0           354
   decN_data, decN_valid                            eq_clk    output     -20         400
   grant_* other than grant_ready                   mac_clk   input      0           640
   grant_ready                                      mac_clk   output     0           640
   AHB-Lite inputs (hsel to hready)                 hclk      input      0           1,375
   AHB-Lite outputs (hreadyout, hresp, hrdata)      hclk      output     0           1,375
   scan_in                                          eq_clk    input      10          100
   scan_out                                         eq_clk    output     0           100
   ===============================================  ========  =========  ==========  ==========

Min and max are the input and output delays of the constraints. Decisions
therefore hold for 20 ps after the edge. The scan ports carry nothing in
function mode and are timed only so that no path through them goes
unchecked. Reset pins have no input delay. They are bounded by a maximum
delay of 884 ps and have no hold check. Setup uncertainty is 3% of each
period and hold uncertainty 10 ps.

The samples are also timed from the adc_clkN pin edge, because the front end
changes them 40 ps after that edge. The chip must route each port's samples
and adc_clkN together, and deliver no sample change earlier than 40 ps after
the adc_clkN edge at the block's pin. The worst sample hold from the pin
over the eight ports is +68.0 ps at SS, +42.8 ps at TT and +24.4 ps at FF
(r023). All 960 sample and adc reset pins have a port buffer of their own,
and the delay from port to lane pin is 13.4 to 16.2 ps at SS, 10.0 to 11.4
ps at TT and 7.9 to 8.9 ps at FF, within an allowance of 20 ps (r023).

Every port budget is met at SS, TT and FF in both modes in r023's sign-off
run, in which the top's worst setup slack is +14.3 ps (SS, on the output
dec4_data[20]) and its worst hold slack +8.9 ps (FF, shift mode).

6. Resets
=========

Each clock domain has its own active-low reset pin (eq_rst_n, adc_rstN_n,
mac_rst_n, hresetn). A reset may be asserted at any time and is taken by a
two-stage synchronizer in its own domain, so its clock must run for it to
take effect. All other registers have a synchronous reset or none,
and eq_rst_n reaches them through three matched stages. A reset must
therefore be held low while the clocks run, for at least 10 eq_clk, 40
adc_clkN, 20 mac_clk or 5 hclk cycles before it is released. Only
grant_ready and the hold on a lane's read side follow a reset pin at once.
grant_ready falls as soon as mac_rst_n or eq_rst_n falls, without waiting for
mac_clk: within 618.7 ps of eq_rst_n and 291.1 ps of mac_rst_n at SS (r024),
while the eq_clk logic enters reset only on the third eq_clk edge after
eq_rst_n falls. adc_rstN_n holds lane N's read side even while adc_clkN is
stopped.

The resets may be released in any order, because every crossing resets both
of its sides when either domain is reset. The testbench asserts all four
together with the clocks running, releases hresetn, mac_rst_n and
adc_rstN_n, and then eq_rst_n. After eq_rst_n is released, the eq_clk logic
leaves reset 5 cycles later, and each record controller then writes zero to
all 256 records. grant_ready stays low and AHB record accesses wait until
the clear is done, so grant_ready rises no sooner than about 261 eq_clk
cycles after the release, plus its crossing into mac_clk.

The effect of each reset alone, as the neighbours see it, is listed below.
The interface datasheet, Section 2, gives the full rule.

.. table:: Reset of one domain alone

   ===========  ===================================================================
   Reset        Seen by the chip
   ===========  ===================================================================
   eq_rst_n     Every lane and the top logic reset, grant FIFO and elastic buffers
                emptied, records cleared after release. grant_ready low from
                the fall, AHB transfers that wait or start meanwhile end with
                ERROR.
   adc_rstN_n   Lane N's elastic buffer emptied and its samples ignored. Other
                ports run on.
   mac_rst_n    Grant FIFO emptied and grant_ready low. Messages in the FIFO are
                lost, messages already dispatched complete.
   hresetn      AHB side reset, a transfer in its data phase abandoned. Registers
                and records keep their values.
   ===========  ===================================================================

7. Scan
=======

All functional flops are scan flops (SDFHx1), stitched into chains after
global placement, each chain taking its slice of the registers from west to
east. Each lane has two chains, and top chain 2k+j enters at scan_in[2k+j],
runs through lane k's chain j and then through top registers, and leaves at
scan_out[2k+j]. A DLLx1 lockup latch on the launching clock follows the last
cell of each clock in a chain and ends every lane chain. A top chain ends on
a top register, with no lockup after it. Synchronizers and reset
synchronizers are not on the chains, and the ICGx1 clock gates are enabled by
scan_en. The chains are listed below.

.. table:: Scan chains

   ==========================  ========================================  =======================  ======
   Chain                       Order                                     Length                   Run
   ==========================  ========================================  =======================  ======
   lane chain 0 and 1          adc_clk flops, lockup, eq_clk flops,      2,028 and 2,027 flops    r023
                               lockup
   top chain 0 to 15           lane chain, then top eq_clk registers     2,468 to 2,649 cells     r023
   ==========================  ========================================  =======================  ======

Shift runs at 100 MHz with one test clock, scan_clk, applied to eq_clk,
adc_clk0 to adc_clk7, mac_clk and hclk at once, and scan_en held at 1. The
hclk and mac_clk registers each end a chain of their own (chains 0 and 8 in
r023, 2,557 and 2,649 cells with three lockups each), after a lockup. The
other top chains have 2,468 or 2,469 cells and two lockups each, as do both
lane chains (r023). The tester changes inputs and samples outputs within 3 ns
after the edge. A load takes 2,649 cycles, or 26.49 us. The scan shift
simulation (``scripts/scan_shift.py``) on the routed databases flushed all 16
chains of the top and both chains of the lane at their stitched lengths, from
all-zero, all-one and random power-up states (r023).

scan_en is a constant in both timed modes, so its own transitions are not
timed, and the chip's test controller must change it in a cycle with no
scan_clk edge. The capture cycle is not timed, and no test patterns are
generated in this project.

8. SRAM model
=============

The record SRAM (``fakeram_256x64``) has a typical-only timing view. It is
used at every corner with a 10% derate, twice that of the logic, and each
SRAM's power is taken as 3 mW. Every figure that rests on it is an estimate:
setup and hold at the SRAM pins, the 50 ps hold requirement met by the early
SRAM clock, the record read paths, and the block's power and IR drop.

9. Hold buffers
===============

The requirements hold each level's hold-buffer area under 8% of its
standard-cell area at every corner and mode. The flow repairs hold for SS,
TT and FF together, so the share that each corner and mode needs is counted
on the final database by ``make hold-by-corner``
(``scripts/hold_by_corner.py``): a hold buffer counts at a corner and mode
when some hold path there misses once the delay of every buffer that does
not count is taken as zero. Only the buffers that the flow placed are
counted, with wires, loads and slews as built; the count does not say what a
repair at that corner alone would have placed, and its greedy choice is not
proven smallest. The top is timed with the lane's timing models, so its
figures are estimates at the lane boundary.

.. table:: Hold-buffer area by corner and mode, lane (r023)

   ======  =====  ========  =========  ======
   Corner  Mode   Buffers   Area um2   Share
   ======  =====  ========  =========  ======
   SS      func   613       44.69      1.02%
   SS      shift  54        3.94       0.09%
   TT      func   664       48.41      1.10%
   TT      shift  95        6.92       0.16%
   FF      func   824       60.07      1.37%
   FF      shift  249       18.15      0.41%
   ======  =====  ========  =========  ======

The lane has 4,383.0 um2 of standard cells, and all its 2,476 hold buffers
take 180.50 um2 (4.12%).

.. table:: Hold-buffer area by corner and mode, top (r023)

   ======  =====  ========  =========  ======
   Corner  Mode   Buffers   Area um2   Share
   ======  =====  ========  =========  ======
   SS      func   51        3.72       0.07%
   SS      shift  264       19.25      0.35%
   TT      func   93        6.78       0.12%
   TT      shift  305       22.23      0.40%
   FF      func   134       9.77       0.18%
   FF      shift  339       24.71      0.45%
   ======  =====  ========  =========  ======

The top has 5,497.2 um2 of standard cells, and all its 548 hold buffers take
39.95 um2 (0.73%). Both tables were counted inside r023's ``make signoff``.

10. Hand-off views
==================

``make views`` builds each level's views from its final database and
reads each back with the tool that consumes it (``scripts/read_views.py``);
the target fails when a view can't be read. None of the files is
committed.

.. table:: Hand-off views per level

   =======================  =======================================  =============================
   View                     File                                     Read back by
   =======================  =======================================  =============================
   layout                   ``NAME.gds``                             KLayout
   abstract                 ``NAME.lef``                             OpenROAD, against the netlist
   timing, SS, TT and FF    ``NAME_ss.lib`` and so on                OpenSTA, with the netlist
   netlist                  ``NAME.v``                               OpenROAD
   parasitics (one set)     ``NAME.spef``                            OpenSTA, every driven net
   constraints per mode     ``NAME.func.sdc``, ``NAME.shift.sdc``    OpenSTA, with the netlist
   =======================  =======================================  =============================

Each Liberty view is written in a session of its own corner, since with
several corners loaded the fast view gets the slow corner's
clock-to-output. No driving cell is set on the clock ports while a view is
written. The top's views mark every arc through a lane or an
SRAM as an estimate in the file's first line, because they rest on the
lane's timing model and on the SRAM's typical-only model. All nine views of
each level were written from r023's final databases inside its
``make signoff`` and read back, the top's with the lane's own hand-off views
for its macros.

11. Sign-off status
===================

Both levels of release 1.2 are signed off. r023 built both levels from an
empty folder with ``make signoff`` at commit 023c229 and ran each level's
whole sign-off run on them. The lane ends SIGNOFF PASS with 25 checks, with
setup +11.4 ps at SS and hold +6.5 ps (shift mode at FF). The top ends
SIGNOFF PASS with 28 checks, with setup +14.3 ps at SS, hold +8.9 ps (shift
mode at FF), the worst slew 302 ps at SS against 320 ps, gate-level
simulation 24 of 24, DRC 0 markers, and LVS, routing and the clocks among
the checks passed. The project's own checks in the same ``make signoff``
passed as well. ``signoff run --release`` on the same databases, with the
locked limits compared, gave SIGNOFF PASS at both levels (lane 27 checks,
top 30). Nothing stands in ``signoff/pending``.

DRC of the top is judged in the deck's sampled windows, and the antenna check
does not apply to either level.
