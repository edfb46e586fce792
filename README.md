# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Placed lane, cells coloured by unit](doc/images/eq_lane_r018_placed_small.png)

The placed lane of r018, its cells coloured by unit: samples enter at
the outer edge (top), pass the elastic buffer and word packer, the FFE
and DFE, and leave as decisions at the inner edge (bottom), where the
LMS unit and the record port sit.

![Placed top, spine cells coloured by unit](doc/images/lantana_eq_r018_placed_small.png)

The placed top of r018 (`7_dpl.odb`), its spine cells coloured by unit:
the grant FIFO, dispatcher and AHB slave at the west end, the statistics
in the middle, the decision bank toward the east end, and each port's
record controller between its two SRAMs.

![Routed top level: eight lanes around the spine, its SRAMs and the top's wiring](doc/images/lantana_eq_routed.png)

The picture is the routed top level of r018 (run 40 of `runs/runs.rst`,
the top of `make signoff` from an empty build folder), drawn by
`scripts/layout_picture.py` from its final database as the `pictures`
target does, with the lanes as their abstracts. The routed lane below is
r018's (run 39), in its upper metals and supply straps.

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: release 1.1 is signed off at both levels. Release 1.2, the
grant path ECO, is not signed off: its top ends SIGNOFF FAIL on setup
at SS alone (-32.6 ps, r022), and its lane SIGNOFF PASS.** Release 1.1 (r018,
`runs/r018_make_signoff.rst`) ended **SIGNOFF PASS** at both levels from
one `make signoff RECORD=1` from an empty build folder, and **SIGNOFF
PASS** again with `signoff run --release` (lane 27 checks, top 30).
Every figure in the table below is release 1.1's. Release 1.2 changes
the grant FIFO as a functional ECO on release 1.1's routed top; its
state is given under Release 1.2 below.

| Release | What changed | Commit | Figures from |
|---|---|---|---|
| 1.0 | First release: the lane signed off, the top failed the electrical check on one pin at 324.4 ps against 320 ps at SS | 1ae7702 (sources and flow), 07a74f2 (release record) | r017 |
| 1.1 | The top's slew repair keeps a 5% margin at global routing and in the repair rounds (commit d5eb97e); both levels signed off | 5a6e677 (sources and flow), 87e241d (its `runs/signoff.csv`) | r018 |
| 1.2 | Grant FIFO of eight entries with 4-bit pointers and Gray synchronizers, ID revision 0x02, as `eco/rtl.patch` and `eco/bench.patch` on release 1.1's frozen sources, built by `scripts/eco.mk` on release 1.1's routed top; not released (setup at SS open) | 93b0849 (patches), 1b26c39 (stages of r022) | r022 (not from an empty folder) |

Release 1.1's sources and flow stay as they were (`rtl/`, `tb/`,
`flow/` but for `flow/eco/`, `constraints/`, `design.json` and
`designs/` equal commit 5a6e677, which `scripts/eco.mk` checks), so that
`make` still rebuilds release 1.1's databases, and `signoff run
signoff/lantana_eq.toml` still judges them. Release 1.2 has its own
sign-off configuration, `signoff/lantana_eq_eco.toml` (name
`lantana_eq-eco`), with the same limits, a `[frozen]` table against
release 1.1's routed top and its own goal of 0.727 messages per mac_clk
cycle (`bench_grant_msgs_per_mac_cycle`).

r018 closed r017's one open item at its cause. r017's top had one pin,
`_26537_/B` (an AND4x1 input fed over some 120 um by a placement
buffer), at 324.4 ps against the 320 ps slew limit at SS. The flow's
function-mode repair round had seen it on its own extraction, and its
`repair_design`, run with no margin, counted the net as mended and left
it as it was. Run again on r017's routed database with a 5% margin, the
same repair put a buffer on the wire, and r018's worst pin reads 298.6
ps at SS.

`make signoff` wrote and read back both levels'
hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, Verilog
netlist, SPEF and SDC per mode) and the hold-buffer tables below. The
integration notes (`doc/integration.rst`) give the outline, pins,
supplies, clocks, port timing, resets and scan of the released block.

The RTL was frozen at commit f15c319 and has changed once since, in the
record port's close (commit eabc4ec): a burst starts as closed only by a
close that arrives in its first cycle, found by r016's gate-level
simulation. Release 1.2's change stands in `eco/rtl.patch`, not in
`rtl/`. With the lanes started at
53% utilization (52.8% measured, r002), the outline is: lane 99.792 x
80.460 um, die 439.56 x 219.78 um, die area 96,606 um2.

## Targets and results

Each figure names the run that gave it (`runs/runs.rst`) or the sign-off
run at the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks, built by `make signoff` from an empty folder; `signoff run --release` from the checkout, locked limits compared: SIGNOFF PASS, 27 checks, on the same database | run 39 (r018) |
| Lane setup, every corner | no violation | +21.7 ps at SS (sign-off, extracted) | run 39 (r018) |
| Lane hold, every corner and mode | no violation | +8.8 ps, shift mode at FF; +12.0 ps in function mode at FF (sign-off, extracted) | run 39 (r018) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, gate-level simulation (22 of 22), electrical, slack, clocks, ir, routing, DRC and LVS among them, built by `make signoff` from an empty folder; `signoff run --release`: SIGNOFF PASS, 30 checks, on the same database | run 40 (r018) |
| Top setup, every corner and mode | no violation | +6.0 ps at SS, on the output `dec0_data[20]`; +14.7 ps register to register (sign-off, extracted) | run 40 (r018) |
| Top hold, every corner and mode | no violation | +10.5 ps at FF, both modes (sign-off, extracted) | run 40 (r018) |
| Top slew, every pin | 320 ps | 298.6 ps at SS, 303.9 at FF, on `_43596_/B1`; 0 pins over (sign-off, both modes) | run 40 (r018) |
| Top routing | no violation | 0 router violations after both repair rounds; sign-off's routing, DRC (deck, 0 markers) and LVS pass | run 40 (r018) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, r018's sign-off runs |
| DFE loop | next cycle | 1 cycle | bench `latency`, r018 |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency`, r018 |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency`, r018 |
| Coverage, both levels | 90% of lines and branches | lane 99.5% of lines and branches, top 99.5% (sign-off coverage) | r018 |
| Lane cells (estimate) | 27,000 | 27,195 synthesized, FFE_TAPS 4 | run 39 (r018) |
| Top cells (estimate) | 16,000 | 27,879 synthesized at the top, with the lanes as blocks | run 40 (r018) |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.46%, top 10.53%, flat 5.19% (routed) | r018 |
| eq_clk insertion inside a lane | 220 ps (budget) | 178.2 ps mean at SS, skew 33.5 ps (lane sign-off) | run 39 (r018) |
| Insertion delay, corner pin to any flop | 595 ps | 472.4 ps at SS, 378.2 at TT, 333.2 at FF (`scripts/flat_timing.py`, sign-off's netlists and SPEF, 31,308 registers) | r018 |
| Skew, all lanes and top | 100 ps | 48.6 ps at SS, 36.1 at TT, 33.6 at FF (flat) | r018 |
| Hold buffers, lane | under 8% of cell area | 4.14% (2,496 buffers); by corner and mode at most 1.25% (FF, function mode, `scripts/hold_by_corner.py`) | r018 |
| Hold buffers, top | under 8% of cell area | 0.92% (631 buffers); by corner and mode at most 0.56% (FF, shift mode, `scripts/hold_by_corner.py`) | r018 |
| Sample hold from the adc_clk pin | no violation | +26.6 ps at FF (flat, all eight ports, each through its own port buffer, 7.9 to 8.9 ps from port to lane pin at FF and 13.4 to 16.2 at SS, against 20 ps); boundary hold between top and lanes +19.0 ps at FF | r018 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | run 39 (r018) |
| Static IR drop, lane | 0.5% | VDD 0.361%, VSS 0.347% | run 39 (r018) |
| Static IR drop, top | 2.5% | VDD 1.329%, VSS 1.637%, over the whole die (sign-off) | run 40 (r018) |
| Static IR drop, top and lane added | 3% per rail | VDD 1.690%, VSS 1.984% (`scripts/ir_sum.py`) | r018 |
| Clock pin slew at TT | 60 ps | 28.2 ps at the top, 0 of 6,686 pins over | run 40 (r018) |
| Scan shift, every chain | flushed | lane 2 chains of 2,028 and 2,027 flops; top 16 chains of 2,431 to 2,534 cells on the routed top (`make signoff`) | r018 |
| Four-state reset check | no unknown control output | lane and top pass (`make signoff`) | r018 |
| Hand-off views | read back | 9 views of each level read back by the tools that take them (`make views`) | r018 |

`signoff/pending` is empty: r018 left nothing open.

Hold-buffer area of the lane by corner and mode, on r018's final lane
(`scripts/hold_by_corner.py`, as `make hold-by-corner` runs it inside
`make signoff`; a buffer counts where some hold path misses without it),
against 8% of its 4,396.4 um2 of standard cells:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 608 | 44.32 | 1.01% |
| SS | shift | 39 | 2.84 | 0.06% |
| TT | func | 640 | 46.66 | 1.06% |
| TT | shift | 60 | 4.37 | 0.10% |
| FF | func | 756 | 55.11 | 1.25% |
| FF | shift | 139 | 10.13 | 0.23% |

And of the top, on r018's final top timed with the lane's views, against
8% of its 5,019.9 um2:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 69 | 5.03 | 0.10% |
| SS | shift | 329 | 23.98 | 0.48% |
| TT | func | 118 | 8.60 | 0.17% |
| TT | shift | 367 | 26.75 | 0.53% |
| FF | func | 160 | 11.66 | 0.23% |
| FF | shift | 389 | 28.36 | 0.56% |

## Release 1.2

Release 1.1's four-entry grant FIFO sustains about 0.65 messages per
mac_clk cycle, while eight ports with 32-cycle windows need 0.727. The
bench run `grant_rate` (eight ports, 64 windows of 32 eq_clk cycles each,
opens one window ahead, the MAC sending whenever grant_ready allows)
fails on release 1.1's RTL with 0.654 messages per mac_clk cycle and six
bursts per port on the default taps (statistics counter 4), and passes
on release 1.2's RTL with 0.727 and none
(`runs/excerpts/grant_rate_release_1_1.txt` and
`grant_rate_release_1_2_rtl.txt`). Bench, coverage and mutants pass on
the patched sources at the top (coverage 99.48% of lines and branches,
mutants 29 of 30 and 17 of 20), and CI runs them.

`scripts/eco.mk` builds release 1.2 on release 1.1's routed top: the
patched copy of the sources and its resynthesis, the start held to
release 1.1's figures, the registers whose next state differs (521
rewired, 84 new, proved equal by SAT where unchanged), the copied cones
(3,447 cells) and the dead start cells swept (2,903), placement at the
spine's west end with start cells locked, new leaf buffers matched to
their neighbours, new scan flops ahead of chain 8's last cells, routing,
repair rounds in both modes at SS, TT and FF, the start's fill put back,
the flow's finish, GDS and views (`runs/r019_eco_trial.rst`).

r020 (`runs/r020_eco_make_signoff.rst`) rebuilt the start from an empty
folder (lane GDS equal to release 1.1's byte for byte), found it equal to
release 1.1 in all 33 recorded figures and signed the lane off again with
r018's figures.

r021 (`runs/r021_eco_repair.rst`) went on from r020's folder. The patch
placement kept clear of the start's clock buffers, and the patch routed
clean in its third attempt after two stops on pins without access. Both
repair rounds ran after two fixes to the resizer's hold on start cells.
**Release 1.2 misses setup** on the crossing from the grant FIFO's
entries into the dispatcher, held to one eq_clk period: -1,537.5 ps at
SS before repair and -441.8 ps after the function-mode round (549
endpoints), whose resizing, threshold swaps and cloning inserted no
buffer. The worst path left has 17 gates, nearly all SLVT, with 10 to
22 fF on most stages. The record's last section finds the cause in the
patch's placement, which spread its cells into bins in name order (93,022
um of half-perimeter wire), more than in the eight-entry read's extra
logic (about 70 ps, timed without wires).
Its sign-off run ended SIGNOFF FAIL: setup -501.1 ps at SS, 19 patch
pins at 347.5 ps against the 320 ps slew limit, and a frozen except
entry (`FILLER_*`) that matches no change. Gate-level simulation (24 of
24) and the grant rate goal (0.727) passed.

r022 (`runs/r022_eco_placement.rst`) went on from a copy of r021's
folder. The patch is now placed by the global placer from place.py's
positions with every start cell locked (commit 2017c51), which took the
patch's wire from 93,022 to 27,284 um, and the repair rounds time the
nets that they change on placement estimates rather than with no wire
(commit 1b26c39). Setup before repair was -436.2 ps at SS (r021:
-1,537.5 ps). The ECO top's sign-off run ended SIGNOFF FAIL with
**setup at SS the one miss: -32.6 ps, 254 endpoints**, on start paths
that the patch's loads on start nets slowed, while the crossing from
the FIFO's entries into the dispatcher meets with +47.2 ps. Setup at TT
is +111.9 ps, hold +6.0 ps, the worst pin's slew 297.5 ps, and the
frozen check finds 0 changes outside the except list (3,656 cells added,
2,903 removed, 88 resized, 0 moved). Gate-level simulation, equiv, rtl
and the grant rate goal (0.727 on the final netlist) passed, and so did
every project check of `make signoff` (scan flush, four-state, views,
hold by corner and mode, flat timing, IR sum, bump sources); the lane
gave SIGNOFF PASS with r018's figures, and its GDS equals release 1.1's.
The picture below is r022's routed west end, drawn by `make eco-picture
ECO_PICTURE_RUN=r022`.

![r022's routed west end with the patch's cells marked](doc/images/lantana_eq_eco_r022_west_end.png)

What is not done for release 1.2: setup at SS (in `signoff/pending`); a
second function-mode round on the routed database (`5_eco_fix`, commit
9a67c0d), which reached +10.5 ps in a probe on r022's database and has
not run in `make`; one `make signoff RECORD=1` from an empty build
folder in under six hours (r022 went on from earlier folders; its ECO
stages from the patch to the finish took about 2.4 hours, r020's lane
and start about 2.3); the release runs. Release 1.1's
figures in the table below stand.

## Known weaknesses

These were found by tests, reviews of the code or reasoning, and are not
fixed yet:

- Mutants that survive the bench (sign-off mutants, default draw). The
  taps run catches the record port's store-taps and snapshot-stored
  conditions (a window closed during its burst, then its window number
  reused) and the top's FFE partial-product bit (small taps on noise);
  the windows run's strobe count catches the record port's early-entry
  flag, and the workload's sample clock drift catches the elastic
  buffer's single-entry test. The reset_adc run stops each port's sample
  clock in mid-burst before its reset and checks the write-back before
  the clock restarts, then resets the port while idle, which catches the
  adc reset's path to the read side. The survivors below change nothing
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
- The top's own logic is 27,879 synthesized cells (r018) against the
  estimate of 16,000, mostly the 3,072 statistics flops and their
  segmented adders.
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
kept goes on where the last one stopped. @@SIGNOFF_TIME@@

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
