.. ----------------------------------------------------------------------
.. spec.rst
.. Specification with floorplan, clocking and budgets
.. ----------------------------------------------------------------------

========================
Lantana-EQ specification
========================

1. Design
=========

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT,
built in ASAP7 at 1.131 GHz (SS, 0.63 V, 100 C). It sits between the eight
port front ends, which sample the line and recover timing, and the upstream
FEC. Each port is served by one lane partition, ``eq_lane``, which is hardened
once and placed eight times in the top level, ``lantana_eq``. A lane takes 22
five-bit samples per cycle (24.8832 Gb/s) or 11 (12.4416 Gb/s), equalizes
them with a parallel FFE and a one-tap DFE unrolled across the word, adapts
its taps with a block sign-sign LMS unit, and delivers 22 decisions per cycle.
Throughput is 22 symbols per cycle per port, or 199.1 Gb/s for eight ports.

The top holds the grant manager, one 256x64 SRAM per port storing each ONU's
taps and timing phase, the per-port statistics and an AHB-Lite slave. The
record of an ONU is fetched when the MAC opens its window and written back
when the window closes, following *MAC-assisted DSP Architecture for 50G
TDM-PON Upstream Triple-Rate Reception*, Section 2. The ports, registers and
the behaviour seen at them are specified in the interface datasheet. This
document gives the architecture, the floorplan and clocking, and derives the
main sizes and margins.

2. Clocks, resets and modes
===========================

The block has the clocks below. Every crossing between them is asynchronous.
adc_clkN runs at the eq_clk period with an unknown phase, so it is treated as
asynchronous as well.

.. table:: Clocks

   ==============  ========  =============================  ===========================================
   Clock           Period    Source                         Clocks
   ==============  ========  =============================  ===========================================
   eq_clk          0.884 ns  line-rate PLL, southwest pin   lane datapath, record path, registers
   adc_clk0-7      0.884 ns  front end N, with its samples  write side of lane N's elastic buffer
   mac_clk         1.286 ns  MAC                            write side of the grant FIFO
   hclk            2.5 ns    fabric                         AHB-Lite slave
   scan_clk        10 ns     tester, shift mode only        every clock pin at once
   ==============  ========  =============================  ===========================================

Each domain has its own active-low reset pin. A reset may be asserted at
any time, and the registers of its domain take its assertion and release
through a two-stage synchronizer in that domain, so that no register takes
an unsynchronized assertion. Every other register has a synchronous reset or none, because the
ASAP7 scan flop has no asynchronous reset. The eq_clk reset is synchronized
once at the top and delivered through two matched register stages to the
eight lanes and to the top logic, each of which adds a third stage, so every
eq_clk register enters and leaves reset in the same cycle. Of the outputs,
only grant_ready follows a reset pin at once. It is gated by the outputs of two reset
synchronizers on mac_clk, one taking mac_rst_n and one taking the eq_clk
synchronizer's output, so it falls as soon as mac_rst_n or eq_rst_n falls,
before the eq_clk logic enters reset at the third eq_clk edge.

Two modes are timed. In ``func`` every clock runs at its period and scan_en is
0. In ``shift`` scan_en is 1 and one test clock, scan_clk, is created on every
clock pin at 100 MHz, so trees built for different clocks are compared edge
to edge.

3. Lane partition
=================

3.1 Units
---------

A lane processes one 22-symbol word per eq_clk cycle. Its units are listed
below in data-flow order.

.. table:: Lane units

   ====================  ==============================================  =====================
   Unit                  Function                                        Clock
   ====================  ==============================================  =====================
   eq_elastic_buffer     8 entries of 110 sample bits, first and end     adc_clk write,
                         flags and phase; Gray pointers                  eq_clk read
   eq_word_packer        rate, half-rate packing, pad and flush words    eq_clk
   eq_ffe                FFE_TAPS taps on 22 symbols, Booth products,    eq_clk
                         carry-save tree, one carry-propagate add
   eq_dfe                one tap unrolled across the word, prefix        eq_clk
                         composition of both hypotheses
   eq_lms                block sign-sign LMS, two accumulator banks      eq_clk
   eq_preamble           PRBS-7 reference, 22 bits per cycle             eq_clk
   eq_record_port        two-entry stage, snapshot, close resolution     eq_clk
   eq_decision_output    realignment to input words                      eq_clk
   ====================  ==============================================  =====================

3.2 Pipeline
------------

The pipeline below fixes the two loop latencies. The DFE loop is one mux deep
from the registered last decision of a word to the decisions of the next word.
The LMS loop closes in 10 cycles against the limit of 11.

.. table:: Equalizer pipeline

   =====  ======================================================================
   Cycle  Register
   =====  ======================================================================
   0      word enters the equalizer (packer output register)
   1      Booth partial products
   2      carry-save sums
   3      y for 22 symbols
   4      both hypotheses z = y -+ b, decision and error sign of each
   5      prefix-composed decision functions
   6      decisions and error signs, resolved with the last decision of word N-1
   7      per-tap correlation counts (-22 to 22)
   8      tap accumulators
   9      tap registers replicated at the FFE lanes, used by the word at cycle 10
   =====  ======================================================================

The DFE tap b is sampled with the word at cycle 0 and carried to cycle 4, so
that c and b obey the same 10-cycle rule. Two accumulator banks, selected by a
burst tag that travels with each word, let the last updates of one burst land
in its own snapshot while the next burst has already loaded its record.

3.3 Sizing
----------

FFE_TAPS moves the lane's size most. The plan sets 5 taps, and 4 to 6 are
allowed. The choice is made from the first synthesis, to come nearest the
estimate of 27,000 cells per lane (Section 6).

4. Top level
============

4.1 Units
---------

The top holds the parts that serve all ports or need memory.

.. table:: Top units

   =====================  ==================================================  ===============
   Unit                   Function                                            Clock
   =====================  ==================================================  ===============
   eq_grant_fifo          8-entry asynchronous FIFO of grant messages         mac_clk, eq_clk
   eq_dispatcher          one message per cycle, window numbers per port      eq_clk
   eq_record_controller   SRAM arbiter, record clear, load and store          eq_clk
   eq_record_ram          wrapper of fakeram_256x64                           eq_clk
   eq_statistics          eight 48-bit counters per port                      eq_clk
   eq_ahb_slave           AHB-Lite slave and toggle handshake                 hclk
   eq_registers           address decode, control registers, access holds     eq_clk
   eq_decision_bank       decision register stages to the east edge           eq_clk
   eq_reset_tree          reset synchronizer and matched stages               eq_clk
   =====================  ==================================================  ===============

4.2 Grant latency
-----------------

The grant latency is budgeted below against the limit of 14 eq_clk cycles
from the handshake at the pins to the record staged in the lane, with no AHB
access waiting.

.. table:: Grant latency budget

   ====================================================  ===============
   Step                                                  eq_clk cycles
   ====================================================  ===============
   mac_clk input register and FIFO write (2 mac_clk)     2.9
   Gray pointer synchronizer and empty test              3
   dispatch                                              1
   arbiter and SRAM address register                     1
   SRAM read                                             1
   spine register                                        1
   lane input register                                   1
   staged record                                         1
   Total                                                 11.9
   ====================================================  ===============

An AHB access in progress can add one cycle, since a fetch wins the next
arbitration. Closes follow the same number of stages as fetches, so a lane
sees its loads and closes in message order.

4.3 Grant FIFO
--------------

The grant FIFO holds eight messages of 19 bits (end, port, ONU, rate and
preamble length). Its write and read pointers are 4 bits wide, one bit above
the entry index, and each reaches the other clock in Gray code through a
two-stage synchronizer 4 bits wide. The write side counts the FIFO full at
eight. grant_ready is registered, so it is computed from the message in the
input register and the one accepted on the current edge, against the read
pointer seen in mac_clk.

The depth is set by the round trip of that full test, about 6 mac_clk cycles
(interface datasheet, Section 6.2). Eight entries cover it, so the FIFO
sustains one message per mac_clk cycle, above the 0.73 that eight ports with
32-cycle windows need. The dispatcher takes one message per eq_clk cycle and
never holds the read side. Release 1.1 had four entries, 3-bit pointers and
3-bit synchronizers (Section 11).

5. Clocking
===========

5.1 eq_clk tree
---------------

eq_clk enters at the southwest corner. A buffered trunk runs up the west
channel to the spine and east to the spine's centre, and a balanced H-tree
along the spine feeds the four column taps. Each tap drives the north lane's
eq_clk pin, the south lane's pin and the column's top logic and SRAM clocks.
Top registers at a tap are given branch delay equal to the routed lane's
measured insertion at each corner, so lanes and top share one arrival.
Each column's registers fall into up to five groups, each with a tree of
its own: the spine's, the channel's north and south of the spine, and the
edge bands' beyond the lanes' outer edges. The tree builder centres a
tree on its sinks and moves its root there; a group that held channel
and band registers together was centred over a lane and built in the
band, 50 to 90 um from the channel's flops (106.5 ps of clock slew at
TT, r014). Each group's root is put back at the tap once the builder has
run, so that the tap's net stays in the spine. The buffers that drive an
SRAM's clock pin (25 fF) are BUFx12 and stand at the pin. Each
group's delay stages are first set on placement estimates and then trimmed
again on the routed database's extracted parasitics, where stages are both
added and taken out. A routed stage is counted at the smallest per-stage delay
measured on the groups that have two stages or more. The groups are not
trimmed on global routes: once a stage goes in or out, the estimate of the
incrementally routed clock nets moved the edge groups by 46 to 57 ps the wrong
way (r013). The
lane's timing views are written from the routed lane, from an SDC without a
driving cell on the clock, one corner per session. The lane keeps 5 ps of hold
margin on its register-to-register paths for the flat timing check, which
times them inside the top and can read a few picoseconds worse. A path from a
lane input keeps no margin beyond zero in the lane's own run, because its hold
rests on the top's driver of the pin, which the top's sign-off times through
the lane's timing model. In r018 the lane's worst hold is +12.0 ps at FF in
function mode and +8.8 ps in shift mode at FF, and flat timing finds +19.0 ps
at FF across the lanes' boundaries.

.. table:: Insertion and skew budget

   =================================  ===========  ===========
   Segment                            Budget       Limit
   =================================  ===========  ===========
   trunk and H-tree to a column tap   200 ps
   inside a lane                      220 ps
   corner pin to any register         420 ps       595 ps
   skew across lanes and top          60 ps        100 ps
   =================================  ===========  ===========

Each SRAM clock pin hangs on a tree node about 50 ps (at FF) ahead of the
leaves that launch its inputs, so the SRAM's 50 ps hold requirement is met by
skew rather than by buffers. The SRAM inputs have over 600 ps of setup slack to
give. SRAM clock pins are taken off the macro tree before clock tree synthesis
and hung on those nodes after it. adc_clkN, mac_clk and hclk get small local
trees.

5.2 Hold-buffer budget
----------------------

Hold buffers must stay under 8% of the standard-cell area at each level, at
every corner and mode. The top's share is budgeted by source below.

.. table:: Top hold-buffer budget

   ===================================  ============
   Source                               Share
   ===================================  ============
   SRAM inputs (skewed SRAM clock)      1.5%
   lane boundary (balanced taps)        2.0%
   scan shift (lockups, edge to edge)   3.0%
   ports                                1.0%
   reserve                              0.5%
   ===================================  ============

The flow repairs hold for SS, TT and FF together, so the share that each
corner and mode needs is measured on each level's final database
(``make hold-by-corner``). A hold buffer counts at a corner and mode when some
hold path there misses once the delay of every buffer that does not count is
taken as zero. Only the buffers that the flow placed are counted, with wires,
loads and slews as built, and the greedy choice is not proven smallest. The
lane's figures from run r018 are given below, against 4,396.4 um2 of cells and
the 4.14% that all its hold buffers take.

.. table:: Lane hold-buffer area by corner and mode (r018)

   ======  =====  ========  =========  ======
   Corner  Mode   Buffers   Area um2   Share
   ======  =====  ========  =========  ======
   SS      func   608       44.32      1.01%
   SS      shift  39        2.84       0.06%
   TT      func   640       46.66      1.06%
   TT      shift  60        4.37       0.10%
   FF      func   756       55.11      1.25%
   FF      shift  139       10.13      0.23%
   ======  =====  ========  =========  ======

6. Floorplan
============

6.1 Lane
--------

The lane is sized from its scan netlist: the synthesized cell area, plus the
growth of each flop swapped from DFFHQNx1 to SDFHx1, plus one DLLx1 lockup
per clock and chain, over the starting utilization of 53%. The figures below
are from run r023 (FFE_TAPS 4).

.. table:: Lane size

   ====================================  =====================
   Item                                  Value
   ====================================  =====================
   synthesized cells                     26,871
   synthesized cell area                 3,738.2 um2
   scan netlist cell area                4,063.3 um2
   core (53% target)                     98.064 x 77.760 um
   utilization at start of placement     52.9%
   outline                               99.792 x 79.920 um
   routing layers                        M1 to M6
   ====================================  =====================

The lane is made wider than tall by a fixed excess, so that four lanes, five
channels, the spine and the edge bands close to a 2:1 die. Inside the lane,
data flows from the outer edge to the inner edge. The sample pins and the
elastic buffer lie along the outer edge in sample order. The decision pins
lie on the inner edge in symbol order, together with the record, control,
event and clock pins.

6.2 Top
-------

The outline is a 2:1 rectangle. Lanes 0 to 3 form the north row and lanes 4
to 7 the south row, west to east. North lanes are placed R0 and south lanes
MX, so one abstract serves both rows and every lane's outer edge faces its
front end.

.. table:: Top outline

   ====================================  =====================
   Item                                  Value
   ====================================  =====================
   die                                   439.56 x 219.78 um
   channels (west, between lanes, east)  8.0 um
   edge band outside each lane row       2.16 um
   spine height                          55.62 um
   SRAM (upright)                        16.72 x 42.00 um
   SRAM keep-out                         2.0 um
   port buffer rows in each edge band    3 of 0.27 um
   ====================================  =====================

The die width is four lanes and five channels. The spine takes the height
left between the rows: 219.78 - 2 x 79.92 - 2 x 2.16 = 55.62 um. The SRAMs
stand upright, because gates in this FinFET kit must run one way, so only R0,
MX, MY and R180 are used. An upright SRAM with its two keep-outs takes 46 um,
which leaves 8.5 um of spine height for the decision bus and the register
rows above and below it. Each column holds its two SRAMs at its ends with
their pin edges facing each other (the north lane's MY, the south lane's
R0), so the record controllers and statistics between them reach both their
SRAM pins and their lane's inner edge. The grant FIFO, dispatcher and AHB
slave sit at the spine's west end, and the decision bank at its east end.

Every sample and adc reset port drives its lane pin through a port buffer of
its own (port_buffer_<port>, BUFx3_ASAP7_75t_SL), placed and fixed in the edge
band directly under the lane pin. The tap step cuts every row within 2 um of a
macro, so the floorplan adds the band rows again under the lanes and places
the taps once more. The row that abuts the lane is left out, because its rail
would lie on the lane's M1 obstruction. The buffers and their nets are
dont_touch, so repair and legalization leave them as placed.

The top's standard cells fill about 23% of its rows, because the spine's
height is set by the SRAMs and the outline rather than by the logic.

7. Power
========

Lanes have M1 and M2 rails, M5 and M6 straps and VDD and VSS pins on M6. The
top has rails in the spine and channels, M5 and M6 straps over its logic, an M5
macro grid over each SRAM's M4 pins, and M8 and M9 straps over the whole die,
leaving M7 to signals. The M9 straps follow the bump grid, VDD at x = 10k um
and VSS at x = 10k + 5 um, so every pad lies over two straps of its rail. The
M8 straps lie in the bands between the pairs of M6 supply straps, so no stack
of the other net cuts them inside a lane. The M9 straps reach the lanes' pins
and the top's M6 straps through via stacks at most three cuts wide. In the edge
bands no M5 supply piece ends within 0.30 um of a lane's outer edge over one of
its M5 pin columns: the router's M4-M5 via on such a pin reaches 0.143 um past
the edge, and M5 keeps 0.072 um from a strap 0.120 um wide (r014). Such a
piece is moved east with its stack, by up to 0.384 um on the built
floorplan, until it clears the pin columns by 0.10 um. Each edge
band also gets a full-width M6 strap of the rail that the pattern leaves cut
over the lanes (VDD in the south band, 0.160 um wide; VSS in the north band,
0.288 um wide): without it r014's band cells on that rail drew their current
along M2 rails from the channels, 17.94% and 16.77% of drop. An M8 strap
that passes within 0.3 um of a via pad of its own net is joined to it by one
rectangle over the box of that stack's M8 pads (r014's two M8 spacing
markers, r016's 12 M8 minimum-length markers). On r018's routed top the
static drop is 1.329% on VDD and 1.637% on VSS, and sign-off's deck finds no
marker. The 3%
static IR limit is shared as 2.5% at the top and 0.5% in a lane, because the
drops add. Power enters through 16 um bump pads on a 50 um grid per rail,
modelled as source points on every M9 strap under each pad. Each SRAM is
taken at 3 mW.

8. Scan
=======

All functional flops are mapped to DFFHQNx1 and swapped to SDFHx1 after the
floorplan, then stitched by placement after global placement. Each chain
orders its cells by clock. A DLLx1 lockup latch on the launching clock
follows the last cell of each clock and ends every lane chain. A lane has two
chains, and top chain 2k+j is lane k's chain j followed by a top segment: the
scan_in port feeds the lane, and the top's eq_clk, hclk and mac_clk cells
follow from the lane's scan output, with a lockup at each change of clock. A
top register, not a lane's falling-edge lockup across the die, therefore
drives each scan_out port. Synchronizer stages and reset synchronizers stay
off the chains. ICGx1 clock gates have SE tied to scan_en.

9. Port budgets
===============

The top's port budgets are the specification's and are counted from the mean
clock arrival at the registers. Inputs are driven by BUFx2_ASAP7_75t_R and
outputs drive 4 fF. The lane's budgets are derived from them and from the
register stages between the lane and the top's ports, as listed below.

.. table:: Lane port budgets

   ======================================  =========  =====================  ==============================================
   Lane ports                              Clock      Budget                 Derivation
   ======================================  =========  =====================  ==============================================
   smp_*                                   adc_clk    input [40, 374] ps     top [40, 354] ps plus 20 ps of port buffer
                                                                             and channel wire
   ld_*, end_*, cfg_*, eq_rst_n            eq_clk     input [10, 200] ps     from a top register; 684 ps left to the top
   phs_*, dec_*, st_*, stat_*              eq_clk     output [-15, 428] ps   to a top register; -15 ps is 10 ps of capture
                                                                             hold plus the lane's 5 ps margin
   scan_out (func)                         eq_clk     output [-15, 100] ps   last lockup opens on the falling edge
   adc_rst_n                               none       max delay 884 ps       asynchronous reset input
   all ports (shift)                       scan_clk   [0, 3000] ps           shift at 100 MHz
   ======================================  =========  =====================  ==============================================

The 20 ps between the top's and the lane's sample windows covers the port
buffer and its wires. BUFx3_ASAP7_75t_SL is the fastest buffer of the kit into
the lane pin's 0.7 to 1.6 fF, and its delay counts from its input, because
both levels model the front end's BUFx2_ASAP7_75t_R at their inputs. The flow
reports this delay at placement and after the clock tree, and the flat timing
check holds it within 20 ps at SS, TT and FF and above zero.

Per-port registers are kept one per lane in synthesis, so that each is placed
at its own lane's inner edge. Every flow stage of the top reports the data
arrival at each lane input against the lane's input window.

Crossings are bounded by set_max_delay of one eq_clk period with the clock
latency ignored, and their hold checks are removed, because the clocks have
no fixed phase.

10. Verification plan
=====================

The self-checking testbench drives the top's pins only. Its expected
decisions and records come from a model of the interface datasheet inside the
bench, which agrees bit for bit with the Python reference model on the
committed vectors. The runs are listed below.

.. table:: Testbench runs

   ==========  ======================================================================
   Run         Content
   ==========  ======================================================================
   workload    eight ports at 24.8832 Gb/s, sample clock phases and drift, throughput
   half_rate   12.4416 Gb/s bursts with odd and even word counts, mixed rates
   isi_noise   ISI channel with noise, convergence on the preamble, model vectors
   latency     DFE loop, LMS latency, grant latency, back-to-back windows, phase
   windows     every record hazard on all eight lanes
   taps        tap loading, small taps near the slicer, write-back of trained records
   ahb         register map with its field limits, errors, statistics, record access
               on every port
   reset_eq    eq_rst_n alone in mid-traffic, AHB under reset, stale close,
               no grant handshake in reset against a message at every edge,
               a window written back after windows of its ONU were open at the reset
   reset_adc   one adc_rstN_n alone in mid-burst
   reset_mac   mac_rst_n alone with grants in flight
   reset_ahb   hresetn alone, transfer in its first cycles after release
   grant_rate  eight ports with 32-cycle windows, opens one window ahead, MAC at the
               rate that grant_ready allows
   ==========  ======================================================================

Each reset run makes an access in the first cycle after the reset ends. The
project's own scripts add a scan shift flush of every chain at both levels, a
four-state reset check and a reset-crossing check of the RTL at both levels,
hold-buffer area by source, SLVT share, flat timing across the hierarchy,
the sum of the two levels' IR drops and the delay from eq_rst_n to
grant_ready's fall on the routed top, which must stay under two eq_clk
periods at every corner.

The samples must also be timed from the adc_clkN pin edge with the
propagated tree and no external latency, in addition to the budget against
the mean clock arrival. The front end changes smpN_data 40 ps after its edge
at the pin, so a sample flop whose clock arrives later than the data by more
than its hold time would capture the next word. The lane's adc_clk tree is
about 100 ps at FF and 160 ps at SS, so the samples need data delay inside
the lane. The lane's flow times the samples' earliest arrival from the pin
and their latest against the mean arrival at SS, so hold repair adds that
delay behind the lane's input buffers without taking setup from paths into
clock gate enables. The constraints that sign-off reads keep the budget
against the mean arrival, and the flat timing script times each port's
samples from the pin at every corner. OpenSTA keeps one reference pin for
each port and clock, so one set of constraints cannot time the earliest
sample from the pin and the latest from the mean.

11. Releases 1.2 and 1.3
========================

11.1 Grant FIFO
---------------

Release 1.1's grant FIFO has four entries and sustains about 0.65 messages
per mac_clk cycle. At the datasheet's shortest window (32 eq_clk cycles) on
all eight ports, the MAC sends two messages per window on each port, 16 per
32 eq_clk cycles, which is 0.73 per mac_clk cycle (1286 / 884 = 1.455).
grant_ready is then low for a growing share of cycles. Because an open may
lead its burst by one window at most, records reach the stage after their
bursts have started, and those bursts run on the default taps and are
counted by statistics counter 4. The plan review had judged that the FIFO
cannot fill in steady state, which is wrong at this window.

Release 1.2 gives the FIFO eight entries, 4-bit pointers and 4-bit Gray
synchronizers both ways, and counts full at eight (Section 4.3). The ready
rule keeps its form. The revision field of the ID register (bits 15:8) reads
0x02.

The testbench's grant_rate run covers the change. It runs all eight ports
with 32-cycle windows for at least 64 windows each, sends every open one
window ahead of its burst, and lets the MAC model send whenever grant_ready
allows. It checks that statistics counter 4 stays 0 on every port and that
every window is written back, and prints ``FIGURE grant_msgs_per_mac_cycle``.
It fails on release 1.1's RTL and passes on release 1.2's.

11.2 Repairs
------------

Release 1.2 also repairs three faults of release 1.1's RTL. Each has a test
that fails on release 1.1's RTL, as listed below.

.. table:: Repairs of release 1.2

   =======================  ===========================================  ==========================================
   Unit                     Repair                                       Test
   =======================  ===========================================  ==========================================
   eq_record_controller     a write-back holds its address and data in   windows run: write-backs behind fetches
                            one of two slots until the SRAM has written  and back-to-back closes, records read
                            them                                         back over AHB
   eq_word_packer,          no phase strobe rises from a burst's first   latency run: an open just before a burst,
   eq_elastic_buffer        read until its end entry is read             and two bursts 2 idle cycles apart
   eq_grant_fifo,           each domain's registers take their reset     scripts/reset_crossing.py at both levels
   eq_ahb_slave,            through a two-stage synchronizer on their
   eq_registers,            own clock, and only the crossing copy and
   eq_elastic_buffer        grant_ready follow a reset pin at once
   =======================  ===========================================  ==========================================

The record controller's second slot adds 74 flops per port. Two slots are
enough because a third write-back needs a third close, which comes at least
32 cycles after the first, while fetches delay a write-back by a few cycles.

11.3 Build
----------

Both levels of release 1.2 are built from its RTL by the same flow as release
1.1, from the sources to GDS, and signed off again. The lane changes with the
repairs to its elastic buffer and word packer, so it is hardened again, and
the top is placed and routed again around it.

11.4 Release 1.3
----------------

Release 1.3 repairs one fault of release 1.2's RTL, in the top alone.
grant_ready took the eq_clk reset only through two mac_clk synchronizer
stages, so it stayed high for two mac_clk edges after the eq_clk logic had
entered reset, and the messages handshaked there were lost.

.. table:: Repair of release 1.3

   =======================  ===========================================  ==========================================
   Unit                     Repair                                       Test
   =======================  ===========================================  ==========================================
   eq_grant_fifo,           a mac_clk reset synchronizer takes the       reset_eq run: eq_rst_n alone against a
   eq_reset_tree            eq_clk synchronizer's output and gates       message at every mac_clk edge
                            grant_ready alone, so it falls as soon as
                            eq_rst_n falls (Section 2)
   =======================  ===========================================  ==========================================

The lane of release 1.2 is reused as built, since its netlist is unchanged,
and the top is placed and routed again around it by the same flow. The ID
register's revision field still reads 0x02.
