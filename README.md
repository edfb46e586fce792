# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Placed lane, cells coloured by unit](doc/images/eq_lane_r017_placed_small.png)

The placed lane of r017, its cells coloured by unit: samples enter at
the outer edge (top), pass the elastic buffer and word packer, the FFE
and DFE, and leave as decisions at the inner edge (bottom), where the
LMS unit and the record port sit.

![Placed top, spine cells coloured by unit](doc/images/lantana_eq_r017_placed_small.png)

The placed top of r017 (`7_dpl.odb`), its spine cells coloured by unit:
the grant FIFO, dispatcher and AHB slave at the west end, the statistics
in the middle, the decision bank toward the east end, and each port's
record controller between its two SRAMs.

![Routed top level: eight lanes around the spine, its SRAMs and the top's wiring](doc/images/lantana_eq_routed.png)

The picture is the routed top level of r014 (run 33 of `runs/runs.rst`,
the top of `make signoff` from an empty build folder), drawn by
`scripts/layout_picture.py` from its final database as the `pictures`
target does; the lanes stand as their abstracts. The routed lane of r009
(run 14, `make signoff` from the frozen RTL), in its upper metals and
supply straps:

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: not signed off.** r016 (`runs/r016_make_signoff.rst`),
`make signoff RECORD=1` from an empty folder at commit 10049d3, took
about 2 hours 20 minutes. The lane ends SIGNOFF PASS. The top ends
SIGNOFF FAIL with 26 checks passed (slack, clocks, ir, routing, lvs
among them) and two failed: one gate-level latency run (seed 2, one
counter of 64) and 12 M8 minimum-length markers; both are rows in
`signoff/pending`. The project's scan shift check of the top failed to
compile. The text below on r015 stands as its record.

**Status: not signed off.** r015 (`runs/r015_make_signoff.rst`)
started `make signoff RECORD=1` from an empty folder with three fixes:

- the edge band grid (commit f5b56a7);
- the clock tree's channel and edge band groups, with SRAM clock
  buffers at the SRAM's pin (commit 9467834).

On its routed top before repair, clock pin slew at TT read 25.9 ps
(r014: 106.5 ps), and the sign-off run's own static analysis, with
r014's instance powers, read 1.33% on VDD and 1.63% on VSS (r014: 17.94%
and 16.77%). Its repair rounds' detailed routing met pins without an
access point and left 27 router violations. The run was still in the
top's sign-off run when the session landed, so the stop ended it: the
top was not judged. The lane signed off again, with the release run
giving SIGNOFF PASS on 27 checks. The figures below are r014's.

r014 ran `make signoff RECORD=1` from a
fresh clone into an empty build folder, and it ran to the end within the
session (`runs/r014_make_signoff.rst`):

- The lane: **SIGNOFF PASS** (setup +11.3 ps, hold +2.1 ps, 19.91 mW),
  and `signoff run --release` from the checkout, with the locked limits
  compared: **SIGNOFF PASS**, 27 checks. All nine hand-off views were
  read back, and the hold buffers are at most 1.32% of cell area at any
  corner and mode.
- The top: **SIGNOFF FAIL** on three checks, with 25 others passed,
  setup, hold, the port buffers, routing, LVS and the bench among them:
  - static drop (`ir`): VDD 17.94% in the south edge band and VSS 16.77%
    in the north one, against 2.5%. Outside the bands the same analysis
    reads 1.23% and 1.61%. In each band one rail has no M6 strap over the
    lanes, only a 0.032 um sliver with no via to M5, so the port buffers
    and the clock cells there draw their current along 0.018 um M2 rails
    from the channels.
  - clock slew (`clocks`): 106.5 ps at TT against 60 ps, on 133 of 6,686
    clock pins: the leaves of eq_clk's column 1 edge groups, whose buffers
    stand in the edge bands, 50 to 90 um from their flops, and the SRAM
    clock pins.
  - DRC (`drc`): 2 M8 spacing markers at (435.00, 39.53) um, where a VSS
    M8 strap of the grid's M8 step ends 0.045 um from the M8 pad of a
    VSS via.

  All three are in `signoff/pending` with their figures. The project's
  own checks after the sign-off run failed on two of them: the IR sum
  (18.305% and 17.119% of 3%) and flat skew (107.4 ps at SS against 100
  ps, the latest register on the same slow column 1 leaf). Scan shift,
  four-state, hold buffers, SLVT share and bump sources passed. The
  top's release run on the same database, from the checkout with the
  lock compared: **SIGNOFF FAIL**, 27 checks passed, the same three
  failed.
- r013's 13 routing markers in the north edge band are gone: the grid no
  longer ends an M5 supply piece 0.213 um from a lane's edge over one of
  its pins (commit 7d18b1f), and the top's detailed routing ended with 0
  violations.
- Since r014 (commit f5b56a7) the grid adds the missing M6 strap in each
  edge band, moves the band's M5 pieces off the lane pin columns instead
  of removing them, and joins an M8 strap to a near via pad of its own
  net. An IR estimate on a copy of r014's routed top with the new band
  grid read VDD 1.34% and VSS 1.64% at worst (the record's Section 10).
  No top has been built on these changes; the clock slew item has no fix
  yet.

**Release 1.0** is made from r014's databases, which commit fc6e833
built (`make signoff RECORD=1` from an empty folder): each level's GDS,
abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode, all
read back by the steps that `make views` runs, called one by one, with
the hold-buffer tables above. The lane is
signed off. The top is **not signed off**: its static drop in the edge
bands, two M8 spacing markers and clock slew at TT fail (above), and its
figures stand as measured, not as met. The grid fixes of commit f5b56a7
are not in the release.

`make signoff` took 5 hours 10 minutes in r014: the lane and its views 66 minutes,
the top's build 178 minutes, the top's sign-off run 39 minutes and the checks
after it 26 minutes.

The RTL is frozen at commit f15c319. Its last change moved only the
lanes' checks under `ifndef SYNTHESIS`, so the function is the same, but
the lane's netlist maps differently (27,146 cells against 27,165), and
the lane signed off in r009 is built from it; the last change to the
synthesized logic is commit cd42182 (the dispatcher's slots as unpacked
arrays, so that the top's four-state run compiles in Icarus). With the
lanes started at 53% utilization (52.8% measured, r002), the outline is:
lane 99.792 x 80.460 um, die 439.56 x 219.78 um, die area 96,606 um2.

## Targets and results

Each figure names the run that gave it (`runs/runs.rst`) or the sign-off
run at the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks, built by `make signoff` from an empty folder; `signoff run --release` from the checkout, locked limits compared: SIGNOFF PASS, 27 checks, on the same database | run 32 (r014) |
| Lane setup, every corner | no violation | +11.3 ps at SS (sign-off, extracted) | run 14 (r009) |
| Lane hold, every corner and mode | no violation | +2.1 ps, shift mode at FF on a scan input; +11.5 ps in function mode (sign-off, extracted) | run 14 (r009) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, slack, electrical (port buffers), routing and LVS among them; ir fails in the edge bands, drc on 2 M8 spacing markers, clocks on slew at TT | run 33 (r014) |
| Top setup, every corner and mode | no violation | +3.6 ps (sign-off, extracted) | run 33 (r014) |
| Top hold, every corner and mode | no violation | +9.3 ps (sign-off, extracted, both modes) | run 33 (r014) |
| Top routing | no violation | 0 router violations; sign-off's routing and LVS pass; DRC (194 sampled windows) 2 M8 spacing markers at (435.00, 39.53) | run 33 (r014) |
| Top global routing | no overflow | 0 overflow, with repeaters on long wires and no clock group trim there; setup +10.0 ps, hold +10.1 ps after repair (flow estimates) | run 31 (r013), run 33 (r014) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, sign-off runs of r010 |
| DFE loop | next cycle | 1 cycle | bench `latency` |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency` |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency` |
| Coverage, both levels | 90% of lines and branches | 98.8% of lines, 98.7% of branches (lane and top) | sign-off coverage, in CI |
| Lane cells (estimate) | 27,000 | 27,146 synthesized, FFE_TAPS 4 (27,165 before commit f15c319) | run 14 (r009) |
| Top cells (estimate) | 16,000 | about 25,400 synthesized | run 1 |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.85%, top 10.28%, flat 5.50% (routed) | r014 |
| eq_clk insertion inside a lane | 220 ps (budget) | 164.6 to 190.0 ps at SS, skew 25.4 ps | r006 |
| Insertion delay, corner pin to any flop | 595 ps | 536.4 ps at SS, 448.1 at TT, 403.7 at FF (`scripts/flat_timing.py`, sign-off's netlists and SPEF) | r014 |
| Skew, all lanes and top | 100 ps | 107.4 ps at SS, 105.8 at TT, 103.9 at FF over 31,308 registers (flat): fails, the latest register on the slow column 1 edge group leaf of the clock slew item | r014 |
| Hold buffers, lane | under 8% of cell area | 4.07% (2,449 buffers); by corner and mode at most 1.32% (FF, function mode, `scripts/hold_by_corner.py`) | r014 |
| Hold buffers, top | under 8% of cell area | 1.09% (749 buffers); by corner and mode at most 0.65% (FF, shift mode, `scripts/hold_by_corner.py`) | r014 |
| Sample hold from the adc_clk pin | no violation | +25.2 ps at FF (flat, all eight ports, each through its own port buffer, 7.9 to 16.2 ps from port to lane pin against 20 ps); boundary hold between top and lanes +4.9 ps at FF (lane 2's `dec_data[3]` into the decision bank) | r014 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | run 14 (r009) |
| Static IR drop, lane | 0.5% | VDD 0.365%, VSS 0.353% | run 14 (r009) |
| Static IR drop, top | 2.5% | VDD 17.94% in the south edge band, VSS 16.766% in the north one (sign-off); outside the bands 1.23% and 1.61% by the same analysis | run 33 (r014) |
| Static IR drop, top and lane added | 3% per rail | VDD 18.305%, VSS 17.119% (`scripts/ir_sum.py`, the top's worst nodes in its edge bands) | r014 |
| Scan shift, every chain | flushed | lane 2 chains of 2,028 and 2,027 flops; top 16 chains of 2,431 to 2,534 cells on the routed top (`make signoff`) | r014 |
| Four-state reset check | no unknown control output | lane and top pass (`make signoff`) | r014 |

What is open is listed in `signoff/pending` with its figure.

Hold-buffer area of the lane by corner and mode, on r014's final lane
(`scripts/hold_by_corner.py`, as `make hold-by-corner` runs it; a buffer counts where some hold path misses
without it), against 8% of its 4,389.6 um2 of standard cells:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 618 | 45.05 | 1.03% |
| SS | shift | 58 | 4.23 | 0.10% |
| TT | func | 658 | 47.97 | 1.09% |
| TT | shift | 75 | 5.47 | 0.12% |
| FF | func | 797 | 58.10 | 1.32% |
| FF | shift | 194 | 14.14 | 0.32% |

And of the top, on r014's final top timed with the lane's views, against
8% of its 5,021.8 um2:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 80 | 5.83 | 0.12% |
| SS | shift | 284 | 20.70 | 0.41% |
| TT | func | 165 | 12.03 | 0.24% |
| TT | shift | 372 | 27.12 | 0.54% |
| FF | func | 266 | 19.39 | 0.39% |
| FF | shift | 445 | 32.44 | 0.65% |

## Known weaknesses

These were found by tests, reviews of the code or reasoning, and are not
fixed yet:

- Mutants that survive the bench (sign-off mutants, default draw). The
  taps run catches the record port's store-taps and snapshot-stored
  conditions (a window closed during its burst, then its window number
  reused) and the top's FFE partial-product bit (small taps on noise);
  the windows run's strobe count catches the record port's early-entry
  flag, and the workload's sample clock drift catches the elastic
  buffer's single-entry test. The survivors below change nothing that
  the datasheet specifies, or need a long count:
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
    is granted.
- The 4-entry grant FIFO sustains 0.65 messages per mac_clk cycle. Eight
  ports with 32-cycle windows need 0.73, so grant_ready then applies back
  pressure; the 14-cycle limit counts from the handshake and still holds.
- The bench never carries a statistics counter across bit 32, and does not
  test which grant messages a mac_clk or eq_clk reset loses.
- A burst of the same ONU that starts less than about 16 eq_clk cycles after
  the previous one starts from its staged record, not from the previous
  burst's taps (interface datasheet, Section 6.3).
- The top's own logic is about 25,400 cells against the estimate of 16,000,
  mostly the 3,072 statistics flops and their segmented adders.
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
- The lane's hold in shift mode at FF is +2.1 ps on `scan_in[1]` into
  an elastic buffer entry (r009, r011). With `scan_en` held at 1 the
  entry's clock gate passes no edge in OpenSTA, so the flow repairs with
  `scan_en` free and reads that path 4 ps better than sign-off, and the
  skew between the entry's gated adc_clk branch and the eq_clk reference
  register moves by some 14 ps from global routing to extraction. A
  repair round on the routed lane would cost a second detailed route.
  Flat timing reports hold across the lanes' boundaries and from the
  sample pins, but not on paths inside a lane, where flat hold can read
  a few picoseconds worse than the lane's own run.
- mac_clk and hclk are delayed at their pins to eq_clk's mean arrival at
  FF for shift mode, on the tree's placement estimates. After global
  routing their registers come 28 ps after eq_clk's mean at FF (r008),
  which shift-mode hold repair covers with 245 buffers; the stages are
  not trimmed again on routed estimates.
- `scripts/hold_buffers.py` attributes a hold buffer behind a port
  buffer to a pin rather than to a port.
- The scan flush runs on Verilator, which has no unknown values: each
  chain must flush from all-zero, all-one and random power-up states,
  which stands in for Icarus's check that no unknown reaches scan_out.
  `--simulator icarus` runs the four-state form.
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
sign-off groups (lock, design, bench, coverage, mutants) at both levels, the
lane flow through global placement with its constraint, supply and
floorplan checks, the two bad-input checks of the flow, and the early
sign-off runs on the placed lane and the top's synthesized netlist. It ends
with one line, `N passed, N failed`.

`make signoff` builds both levels from the sources to GDS, runs a whole
sign-off of the lane and then of the top, and the project's own checks on
what they built, and lists each step's verdict (`RECORD=1` renews
`runs/signoff.csv`). The four-state runs start at once, the lane's
sign-off run and scan shift run beside the top's build, the top's scan
shift beside its sign-off run, and the checks that read the sign-off runs
side by side at the end. By r011's and r013's stage times it takes some
six hours from an empty build folder; a stage runs again only when its
inputs' content changes, so a run with the build folder kept goes on
where the last one stopped.

| Target | Builds |
|---|---|
| `make lane-place`, `make top-place` | a level through detailed placement |
| `make lane-views` | the lane's abstract and Liberty per corner |
| `make lane-final`, `make top-final` | a level to GDS, the lane with its views |
| `make signoff` | both levels, both sign-off runs and the own checks |
| `make own-checks` | scan shift, four-state, hold buffers, SLVT, flat timing, IR sum, bump sources |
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
