# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Placed lane, cells coloured by unit](doc/images/eq_lane_r023_placed_small.png)

The placed lane of r023, its cells coloured by unit: samples enter at
the outer edge (top), pass the elastic buffer and word packer, the FFE
and DFE, and leave as decisions at the inner edge (bottom), where the
LMS unit and the record port sit.

![Placed top, spine cells coloured by unit](doc/images/lantana_eq_r023_placed_small.png)

The placed top of r023 (`7_dpl.odb`), its spine cells coloured by unit:
the grant FIFO, dispatcher and AHB slave at the west end, the statistics
in the middle, the decision bank toward the east end, and each port's
record controller between its two SRAMs.

![Routed top level: eight lanes around the spine, its SRAMs and the top's wiring](doc/images/lantana_eq_routed.png)

The picture is the routed top level of r023 (runs 48 and 49 of
`runs/runs.rst`, both levels of `make signoff` from an empty build
folder), drawn by `scripts/layout_picture.py` from its final database as
the `pictures` target does, with the lanes as their abstracts. The
routed lane below is r023's, in its upper metals and supply straps.

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: release 1.3 is signed off at both levels, and not yet
released.** r024 (`runs/r024_make_signoff.rst`) built release 1.3's top
around r023's lane with `make signoff RECORD=1` (commit a54e5de, then
3a13bcb for the top's slew round) and ended **SIGNOFF PASS** at both
levels (lane 25 checks, top 28), with every project check passing.
`signoff run --release` has not been run on r024's databases, so
release 1.2 stays the released one. Top figures in the tables below are
r024's where they say so; the lane's database is r023's.

| Release | What changed | Commit | Figures from |
|---|---|---|---|
| 1.0 | First release: the lane signed off, the top failed the electrical check on one pin at 324.4 ps against 320 ps at SS | 1ae7702 (sources and flow), 07a74f2 (release record) | r017 |
| 1.1 | The top's slew repair keeps a 5% margin at global routing and in the repair rounds (commit d5eb97e); both levels signed off | 5a6e677 (sources and flow), 87e241d (its `runs/signoff.csv`) | r018 |
| 1.2 | Grant FIFO of eight entries with 4-bit pointers and Gray synchronizers, ID revision 0x02; a write-back held until the SRAM has written it, no phase strobe while a burst is read, each domain's reset taken through a synchronizer on its own clock; both levels built again from the RTL | 023c229 (sources and flow), 23fd14f (its `runs/signoff.csv`) | r023 |
| 1.3 | grant_ready falls as soon as eq_rst_n falls (a mac_clk reset synchronizer on the eq_clk synchronizer's output); the top built again around release 1.2's lane, with a last slew round; signed off, not released | 3a13bcb (sources and flow), 1a860f8 (its `runs/signoff.csv`) | r024 |

Release 1.2 was first built as a functional ECO on release 1.1's routed
top (r019 to r022, last in `runs/r022_eco_placement.rst`), whose top
ended at -32.6 ps of setup at SS. Its three RTL repairs change the lane's
elastic buffer and word packer as well as the top, so release 1.2 is
built from its RTL at both levels by the same flow as release 1.1. The
ECO's scripts, patches and configuration stay in the tree outside the
build and CI (`flow/eco/`, `scripts/eco.mk`, `scripts/start_figures.py`,
`eco/`, `signoff/lantana_eq_eco.toml` with its frozen table,
`runs/release_1_1_start.csv`, `tests/cases/start_moved_cell.tcl`). They
run at commit 8ef2e1c, whose `make signoff` builds the ECO top on
release 1.1's routed top. The picture of r022's routed west end with
the patch's cells marked (`make eco-picture` at that commit) is
`doc/images/lantana_eq_eco_r022_west_end.png`. Release 1.1 stays
buildable from commit 5a6e677.

`make signoff` wrote and read back both levels' hand-off views (GDS, LEF
abstract, Liberty at SS, TT and FF, Verilog netlist, SPEF and SDC per
mode) and the hold-buffer tables below. The integration notes
(`doc/integration.rst`) give the outline, pins, supplies, clocks, port
timing, resets and scan of the released block.

The RTL was frozen at commit f15c319 and has changed three times since:
in the record port's close (commit eabc4ec, a burst starts as closed only
by a close that arrives in its first cycle, found by r016's gate-level
simulation), in release 1.2's grant FIFO (commit 584596f, the change of
`eco/rtl.patch`), and in release 1.2's three repairs (commit 023c229),
each with a test that fails on the RTL before it: write-backs behind
fetches in the `windows` run, the phase strobe at a burst's start in
the `latency` run, and the reset-crossing check
(`scripts/reset_crossing.py`). With the lanes started at 53% utilization
(52.9% measured, r023), the outline is: lane 99.792 x 79.920 um, die
439.56 x 219.78 um, die area 96,606 um2.

## Targets and results

Each figure names the run that gave it (`runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks, built by `make signoff` from an empty folder; `signoff run --release` from the checkout, locked limits compared: SIGNOFF PASS, 27 checks, on the same database | run 48 (r023) |
| Lane setup, every corner | no violation | +11.4 ps at SS, in the FFE (sign-off, extracted) | run 48 (r023) |
| Lane hold, every corner and mode | no violation | +6.5 ps, shift mode at FF; +11.1 ps in function mode at FF (sign-off, extracted) | run 48 (r023) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, gate-level simulation (24 of 24), electrical, slack, clocks, ir, routing, DRC and LVS among them, built by `make signoff` from an empty folder; `signoff run --release`: SIGNOFF PASS, 30 checks, on the same database | run 49 (r023) |
| Top setup, every corner and mode | no violation | +5.7 ps at SS (sign-off, extracted) | run 52 (r024) |
| Top hold, every corner and mode | no violation | +9.9 ps, shift mode at FF; +11.6 ps in function mode at FF (sign-off, extracted) | run 52 (r024) |
| Top slew, every pin | 320 ps | 302.0 ps at SS on `_38617_/B2`, 282.2 at FF; 0 pins over (sign-off, both modes) | run 49 (r023) |
| Top routing | no violation | 0 router violations after both repair rounds; sign-off's routing, DRC (deck, 0 markers) and LVS pass | run 49 (r023) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, r023's sign-off runs |
| DFE loop | next cycle | 1 cycle | bench `latency`, r023 |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency`, r023 |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency`, r023 |
| Grant messages per mac_clk cycle | 0.727 (eight ports, 32-cycle windows) | 0.727, no burst without its record (`grant_rate`) | bench `grant_rate`, r023 |
| Coverage, both levels | 90% of lines and branches | lane 99.48% of lines and branches, top 99.48% (sign-off coverage) | r023 |
| Lane cells (estimate) | 27,000 | 26,871 synthesized, FFE_TAPS 4 | run 48 (r023) |
| Top cells (estimate) | 16,000 | 31,011 synthesized at the top, with the lanes as blocks | run 49 (r023) |
| Lane starting utilization | 53% | 52.9% | run 48 (r023) |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.37%, top 10.77%, flat 5.20% (routed) | r023 |
| eq_clk insertion inside a lane | 220 ps (budget) | 176.8 ps mean at SS, skew 40.1 ps (lane sign-off) | run 48 (r023) |
| Insertion delay, corner pin to any flop | 595 ps | 471.6 ps at SS, 383.0 at TT, 340.5 at FF (`scripts/flat_timing.py`, sign-off's netlists and SPEF, 31,920 registers) | r023 |
| Skew, all lanes and top | 100 ps | 64.2 ps at SS, 52.9 at TT, 49.5 at FF (flat) | r023 |
| Sample hold from the adc_clk pin | no violation | +24.4 ps at FF (flat, all eight ports, each through its own port buffer, 7.9 to 8.9 ps from port to lane pin at FF and 13.4 to 16.2 at SS, against 20 ps); boundary hold between top and lanes +36.8 ps at FF | r023 |
| Hold buffers, lane | under 8% of cell area | 4.12% (2,476 buffers); by corner and mode at most 1.37% (FF, function mode, `scripts/hold_by_corner.py`) | r023 |
| Hold buffers, top | under 8% of cell area | 0.73% (548 buffers); by corner and mode at most 0.45% (FF, shift mode, `scripts/hold_by_corner.py`) | r023 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | run 48 (r023) |
| Static IR drop, lane | 0.5% | VDD 0.401%, VSS 0.374% | run 48 (r023) |
| Static IR drop, top | 2.5% | VDD 1.314%, VSS 1.624%, over the whole die (sign-off) | run 49 (r023) |
| Static IR drop, top and lane added | 3% per rail | VDD 1.716%, VSS 2.000% (`scripts/ir_sum.py`) | r024 |
| grant_ready after eq_rst_n | under 2 eq_clk periods (1,768 ps) | 618.7 ps at SS, 426.8 at TT, 315.6 at FF (`make check-reset-to-ready`) | r024 |
| Clock pin slew at TT | 60 ps | 31.0 ps at the top, 0 of 7,366 pins over | run 49 (r023) |
| Scan shift, every chain | flushed | lane 2 chains of 2,028 and 2,027 flops; top 16 chains of 2,468 to 2,649 cells on the routed top (`make signoff`) | r023 |
| Four-state reset check | no unknown control output | lane and top pass (`make signoff`) | r023 |
| Reset crossing | no register takes an unsynchronized reset assertion | lane and top pass, one listed exception (`make signoff`) | r023 |
| Hand-off views | read back | 9 views of each level read back by the tools that take them (`make views`) | r023 |

`signoff/pending` is empty: r024 left nothing open. Rows that still name r023 were not measured again in r024.

Hold-buffer area of the lane by corner and mode, on r023's final lane
(`scripts/hold_by_corner.py`, as `make hold-by-corner` runs it inside
`make signoff`; a buffer counts where some hold path misses without it),
against 8% of its 4,383.0 um2 of standard cells:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 613 | 44.69 | 1.02% |
| SS | shift | 54 | 3.94 | 0.09% |
| TT | func | 664 | 48.41 | 1.10% |
| TT | shift | 95 | 6.92 | 0.16% |
| FF | func | 824 | 60.07 | 1.37% |
| FF | shift | 249 | 18.15 | 0.41% |

And of the top, on r023's final top timed with the lane's views, against
8% of its 5,497.2 um2:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 51 | 3.72 | 0.07% |
| SS | shift | 264 | 19.25 | 0.35% |
| TT | func | 93 | 6.78 | 0.12% |
| TT | shift | 305 | 22.23 | 0.40% |
| FF | func | 134 | 9.77 | 0.18% |
| FF | shift | 339 | 24.71 | 0.45% |

## Release 1.2

Release 1.1's four-entry grant FIFO sustains about 0.65 messages per
mac_clk cycle, while eight ports with 32-cycle windows need 0.727. The
bench run `grant_rate` (eight ports, 64 windows of 32 eq_clk cycles each,
opens one window ahead, the MAC sending whenever grant_ready allows)
fails on release 1.1's RTL with 0.654 messages per mac_clk cycle and six
bursts per port on the default taps (statistics counter 4), and passes
on release 1.2's RTL with 0.727 and none
(`runs/excerpts/grant_rate_release_1_1.txt` and
`grant_rate_release_1_2_rtl.txt`).

Release 1.2 also repairs three faults of release 1.1's RTL
(specification, Section 11.2). A write-back that met fetches could be
written with the next window's record, or lost, because the record
controller's one store register was reloaded while the SRAM still read
it; it now holds two write-backs, each until the SRAM has written it. A
record staged as a burst started was strobed in that burst's first read
cycle; strobes are now held from the first read until the end entry is
read. Each reset synchronizer's output, asserted asynchronously, fed the
synchronous logic of registers that could take it on different edges,
so the grant FIFO could dispatch a message twice; each domain's
registers now take their reset through two stages on their own clock.

## Known weaknesses

These were found by tests, reviews of the code or reasoning, and are not
fixed yet:

- grant_ready falls up to 618.7 ps after eq_rst_n at SS (r024), without
  regard to mac_clk, so a MAC register that samples it may see it change
  near its edge. The bench checks the fall only in zero-delay simulation,
  and gate-level runs of r024's netlist with the new reset_eq checks have
  not been made (the release runs were not run).
- The ID register's revision field still reads 0x02 in release 1.3.
- The slew round places its split buffers half way along the wire by
  rule, and the function-mode round's repair_design leaves such nets
  without a reason found.
- Mutants that survive the bench (sign-off mutants, default draw). The
  taps run catches the record port's store-taps and snapshot-stored
  conditions (a window closed during its burst, then its window number
  reused) and the top's FFE partial-product bit (small taps on noise);
  the windows run's strobe count catches the record port's early-entry
  flag, and the workload's sample clock drift catches the elastic
  buffer's single-entry test. The reset_adc run stops each port's sample
  clock in mid-burst before its reset and checks the write-back before
  the clock restarts, then resets the port while idle, which catches the
  adc reset's path to the read side. The ahb run writes step sizes of 9
  and reads 8 back, which catches a clamp one step too high. The reset_eq
  run resets eq_clk while two windows of port 5 are open, then opens,
  bursts and closes a window of the second one's ONU, which catches
  dispatcher slots that stay valid through the reset. The survivors below change nothing
  that the datasheet specifies, or need a long count. On release 1.2's
  sources the draw leaves lane mutants 5 and 97 and top mutants 93, 95
  and 106, the first, third, sixth and seventh below; the others
  survived the draws of earlier sources:
  - The DFE's fourth-stage valid stuck at 1 applies the last word's
    decision function again in a gap. At half rate every update lands on
    a word cycle, so the gap has that word's y and b, and a function that
    is constant or the identity gives the same decision again. Only a gap
    after a full-rate underflow would show it.
  - The write pointer synchronizer's first stage without reset differs
    only in the first cycle after an eq_clk reset, while the ready
    synchronizer still holds the read side, so only the entry register
    loads, with entry_valid low.
  - The preamble unit's tracking step loaded in every cycle holds the
    same value whenever it is used, because the packer changes it only
    at a burst's start and that burst's first word enters next.
  - The record port's st_onu loaded in every cycle differs only while
    st_valid is low, which the record controller does not sample.
  - The mac_clk reset's eq_clk synchronizer with its first stage stuck at
    1 releases the grant FIFO's read side one cycle early. The datasheet
    gives no release latency for mac_rst_n.
  - Port 1's words-decided counter with its middle segment cleared in
    every cycle needs 65,536 decision words on one port, at least 65,536
    eq_clk cycles or five times the longest run, and bit 8 of the middle
    segment of its open counter stuck at 0 needs 2^24 opens.
  - A record controller's access-in-flight flag inverted repeats an AHB
    record access while its request is held. The repeats carry the same
    address and data, so they could change only the order of an AHB write
    against a write-back, which the datasheet leaves free while the port
    is granted. An access may also start one eq_clk cycle later,
    and the datasheet gives no access latency.
- `grant_rate` never fills the eight-entry grant FIFO: at 0.727 messages
  per mac_clk cycle at most two messages wait. The datasheet's rate of
  one message per mac_clk cycle, and a ready threshold moved within the
  unused depth, are not tested. Nor is the datasheet's statement that
  grant_ready is low only in reset, shortly after it, and while the
  records are cleared.
- The bench's scoreboard applies each grant message at its handshake, so
  it is exact only while opens lead their bursts by more than the 14-cycle
  grant latency. On release 1.1's RTL part of `grant_rate`'s counter and
  record misses come from this; the design's own counters 4 and 1 and the
  phase check show the fault.
- The ECO scripts kept from release 1.2's first build (commit 8ef2e1c)
  carry their own weaknesses, as their runs r019 to r022 found: the start
  comparison reads no timing or power figure, detailed routing stopped
  on a pin without access (DRT-1231) once in almost every round, and the
  repair rounds timed changed nets on placement estimates.
- The write-back test (windows run) hits the fault only where fetches
  fall into a few cycles after a store: on release 1.1's RTL 9 of its 48
  trials failed, all with opens C and D 11.8 to 13.1 cycles after A's
  last word. A change that moves fetch or write-back timing by a cycle
  could take that window out of the sweep. Its back-to-back form takes a
  window to run from its open's handshake to its close's, and expects
  both write-backs only while a close reaches the lane before the next
  snapshot, which the present close latency gives.
- The strobe test (latency run) takes a word to be read 4 to 5 cycles
  after its sampling edge, while the RTL reads a first word 3 to 4
  cycles after it, so a strobe in a burst's first read cycle can fall
  before the judged window. A strobe on the end entry's read edge, and a
  change of phsN_data without a strobe ahead of word 10, are not judged.
- The record controller holds two write-backs. A third while two wait is
  excluded only by the datasheet's 32-cycle window and caught only by
  the controller's assertion, which gate-level runs do not carry.
- A reset is taken through two stages on its own clock, so its shortest
  pulse is set by the synchronizers and the other domains: eq_rst_n must
  stay low for about 6 to 8 eq_clk cycles for hclk to clear its request
  toggle and mac_clk its write side, by a hand derivation that no run
  has checked below the datasheet's minimum widths, which the bench
  uses. hreadyout and hresp reach their reset values 2 to 3 hclk edges
  after hresetn falls, not at once.
- The eq_clk reset tree's first distribution stage reads the reset
  synchronizer's output, as a third synchronizer stage on assertion,
  and stands on a scan chain, unlike the synchronizers (listed as the
  reset-crossing check's one exception).
- The bench never carries a statistics counter across bit 32, and does not
  test which grant messages a mac_clk or eq_clk reset loses.
- A burst of the same ONU that starts less than about 16 eq_clk cycles after
  the previous one starts from its staged record, not from the previous
  burst's taps (interface datasheet, Section 6.3).
- The top's own logic is 31,011 synthesized cells (r023) against the
  estimate of 16,000, mostly the 3,072 statistics flops and their
  segmented adders, with the record controllers' second write-back slot
  (592 flops) and the grant FIFO's eight entries added in release 1.2.
- The top's grid generator left a VSS M6 sliver in the north band at y
  218.240 um in r013 and at y 218.432 um in r014 from the same
  floorplan (the same DEF) and the same script, so the grid stage does
  not repeat exactly; the M8 step then found 46 and 47 supply pairs.
  The M8 straps came out the same in number. The cause was not looked
  for.
- Global routing's estimate of a clock net that was routed again
  incrementally is no measure to trim the clock groups by: in r013 a
  stage taken out of an edge group left it 46 ps later, and groups that
  no pass touched moved 51 to 57 ps. The groups are now set on placement
  estimates at the tree and trimmed on extracted parasitics in the
  function-mode repair round; the edge groups of columns 0 and 2 stood
  19 to 23 ps late at the first global-route reading (r013).
- The lane's timing model gives its input pins no slew limit, so the
  top's slew repair does not see the slew at a lane pin: a scan input
  reached lane 3 at 1,441 ps (r013). Repeaters on every wire over 150 um
  stand in; a limit on the lane pins would be the check.
- The top delivers several lane inputs outside the lane's input window
  of 10 to 200 ps: `eq_rst_n` (one net to all lanes) up to 561 ps at SS,
  `cfg_*` and `ld_record` up to 333 ps, and `ld_*`/`end_*` from the
  per-port registers a few picoseconds early at FF (r011, global
  routing). Timing closes through the lane's timing model, which carries
  the lane's real paths, so the lane's own sign-off does not cover these
  pins at their real arrival and flat timing does.
- Every repair round's detailed routing sweeps the whole design again:
  a top round took 46 to 61 minutes in r010, and a shift-mode round on
  the routed lane spent 20 minutes in its first pass at three threads
  (r011), close to a full route. The router stopped on scan enable pins
  without access points (DRT-1231) until the nets of the cells around
  such a pin were routed again; that was seen on one pin in r009 and on
  none in r010.
- The checks in the record controllers start at the first reset that
  they see, and a power-up state that holds the synchronized top reset
  low for one cycle counts as one: on the RTL bench from random
  power-up states (Verilator's `+verilator+rand+reset+2`, 40 seeds of
  the latency run), seed 14 stopped at 2 ns on the grant-while-clearing
  assertion, before the bench's reset. Sign-off's RTL runs start from
  zeros and its gate-level runs carry no assertions, so neither sees it.
- Where a channel's M6 supply strap overlaps an M9 strap by 0.08 um, at
  x 215.72 um on 30 rows, the grid generator puts a stack one cut wide.
  Its M8 pads are now covered by one fill rectangle up to the M8 strap
  (the M8.L.1 markers of r016); the stacks themselves stay, and carry
  the channel's VSS straps to M9.
- With `scan_en` held at 1 an elastic buffer entry's clock gate passes
  no edge in OpenSTA, so the flow repairs the lane's shift mode with
  `scan_en` free and reads the scan inputs' hold a few picoseconds
  better than sign-off (r009, r011). The lane's shift-mode hold at FF is
  +8.8 ps in r018. Flat timing reports hold across the lanes'
  boundaries and from the sample pins, but not on paths inside a lane,
  where flat hold can read a few picoseconds worse than the lane's own
  run.
- mac_clk and hclk are delayed at their pins to eq_clk's mean arrival at
  FF for shift mode, on the tree's placement estimates. After global
  routing their registers come 28 ps after eq_clk's mean at FF (r008),
  which shift-mode hold repair covers with 245 buffers; the stages are
  not trimmed again on routed estimates.
- The routed repair round's `repair_design`, with no margin, counted a
  net 4.3 ps over the slew limit as mended and left it unchanged (r017's
  `_26537_/B`, traced on its databases in r018's record). The top's 5%
  margin makes it buffer such a net, but a net whose slew lies over the
  limit and whose repair is misjudged the same way by more than the margin
  would still reach sign-off; the flow does not report slews again after
  the round. The lane keeps no margin.
- `scripts/hold_buffers.py` attributes a hold buffer behind a port
  buffer to a pin rather than to a port.
- The scan flush runs on Verilator, which has no unknown values: each
  chain must flush from all-zero, all-one and random power-up states,
  which stands in for Icarus's check that no unknown reaches scan_out.
  `--simulator icarus` runs the four-state form.
- `scripts/reset_crossing.py` is structural. It follows each asynchronously
  asserted reset through combinational logic to the registers that take
  it, but judges no pulse width, release timing or reconvergence of
  resets synchronized apart. A last synchronizer stage that takes the
  assertion in its synchronous reset is admitted and printed as a note.
- `make hold-by-corner` counts, on the final database, the buffers
  without which a path misses hold at a corner and mode; it does not
  estimate what a repair at that corner alone would place, and its
  greedy choice is not proven smallest.

## Tools

The project needs these tools, as installed on the ASAP7 machine:

- `signoff`, the project's sign-off command (`signoff help`); only SIGNOFF
  PASS counts as signed off
- OpenROAD and OpenSTA, Yosys with `read_slang`, KLayout
- Verilator 5 (scan shift, with cell models built from the kit's Liberty
  by Yosys) and Icarus Verilog 13 (four-state check, and scan shift with
  `--simulator icarus`)
- Python 3.11 with pytest (installed by `.ci/run`)
- the ASAP7 platform in `$FLOW_HOME/platforms/asap7`

## Use

The test command is `make ci`. It runs the model's tests, the source-only
sign-off groups (lock, design, bench, coverage, mutants) at both levels,
the reset-crossing check with its bad case, the lane flow through global
placement with its constraint, supply and floorplan checks, the three
bad-input checks of the flow, and the early sign-off runs on the placed
lane and the top's synthesized netlist. It ends with one line, `N
passed, N failed`.

`make signoff` builds both levels from the sources to GDS, the lane
first, runs a whole sign-off of each (`signoff/eq_lane.toml`,
`signoff/lantana_eq.toml`) and the project's own checks, and lists each
step's verdict (`RECORD=1` renews `runs/signoff.csv`). A stage runs again
only when its inputs' content changes, so a run with the build folder
kept goes on where the last one stopped. r023 took 3 hours 6 minutes
from an empty build folder, with CI and bench runs beside it on a few
cores; r018 took 2 hours 17 minutes for release 1.1.

| Target | Builds |
|---|---|
| `make lane-place`, `make top-place` | a level through detailed placement |
| `make lane-views` | the lane's abstract and Liberty per corner |
| `make lane-final`, `make top-final` | a level to GDS, the lane with its views |
| `make signoff` | both levels, both sign-off runs and the own checks |
| `make own-checks` | scan shift, four-state, reset crossing, hold buffers, SLVT, flat timing, IR sum, bump sources |
| `make own-checks-bad` | each own check on its bad input, which it must reject |
| `make pictures` | the layout pictures in `doc/images` |
| `make views` | each level's hand-off views, read back by the tools that use them |
| `make hold-by-corner` | the hold-buffer area that each corner and mode needs, per level |

`build/` holds every result and is not committed. Stages rebuild when the
content of their inputs changes. `THREADS` (default 8) and `ROUTE_THREADS`
(default 12, for routing and the routed repair rounds) pin the thread
counts, so runs repeat exactly.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, records and their outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: integration notes for placing the block on a chip
- `runs/`: the table of runs and a record of each run that decided something

The generated vectors in `tests/cases/isi_*` come from `model/gen_vectors.py`.
