# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Placed lane, cells coloured by unit](doc/images/eq_lane_r011_placed_small.png)

The placed lane of r011, its cells coloured by unit: samples enter at
the outer edge (top), pass the elastic buffer and word packer, the FFE
and DFE, and leave as decisions at the inner edge (bottom), where the
LMS unit and the record port sit.

![Placed top, spine cells coloured by unit](doc/images/lantana_eq_r011_placed_small.png)

The placed top of r011 (`7_dpl.odb`), its spine cells coloured by unit:
the grant FIFO, dispatcher and AHB slave at the west end, the statistics
in the middle, the decision bank toward the east end, and each port's
record controller between its two SRAMs.

![Routed top level: eight lanes around the spine, its SRAMs and the top's wiring](doc/images/lantana_eq_routed.png)

The picture is the routed top level of r010 (run 20 of `runs/runs.rst`,
the top of `make signoff`), drawn by `make pictures` (`scripts/layout_picture.py`) from its final
database; the lanes stand as their abstracts. The routed lane of r009
(run 14, `make signoff` from the frozen RTL), in its upper metals and
supply straps:

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: not signed off.** The top has no whole sign-off run since
r010 (commit 80b1a47), which ended SIGNOFF FAIL with setup -7.2 ps at SS,
VSS drop 2.568% against 2.5%, and the port buffer row open. r013 ran
`make signoff RECORD=1` from a fresh clone into an empty build folder
(`runs/r013_make_signoff.rst`):

- The lane was built from empty, signed off and released: **SIGNOFF
  PASS** (setup +11.3 ps, hold +2.1 ps, 19.91 mW), `signoff run --release`
  **SIGNOFF PASS** (26 checks), its nine hand-off views read back, and
  its hold buffers at most 1.32% of cell area at any corner and mode.
- The top stopped at global routing. After the tree, `scan_in[7]` was
  159 ps over its bound into lane 3, 400 um east, on one unbuffered
  wire; global routing's clock group trim then moved the groups the
  wrong way on its own estimates and ended on an inconsistent
  parasitics state (EST-0104).
- Fixed since: the top's detailed placement removes the 47 buffers that
  the scan stitch left driving nothing, which the hand-off check of the
  parasitics caught on r011's top, and puts repeaters on every wire over
  150 um (the scan input then met its bound after the tree, setup +10.6
  ps); the clock groups are trimmed on placement estimates and on
  extracted parasitics, no longer on global routes.

The top was then built again in the same folder with both fixes: setup
+10.6 ps and hold +6.9 ps after the tree (run 29), and setup +10.0 ps and
hold +10.1 ps at global routing with 0 overflow (run 31). Its detailed
routing stood at 13 M5 spacing markers from its 6th iteration to its 31st,
all between sample nets and VDD in the north edge band between the port
buffers' row and the north lanes, under the lower ends of the band's
M5 supply pieces, and was stopped unfinished to land in time, so no top
was routed, signed off or handed off in r013. The markers are the next
item.

Each of r010's three open items has a fix at its cause (r011, r012),
none yet judged by a whole sign-off run of the top:

- Each port keeps its own `ld_*` registers, within 62 um of its lane
  (r011), in place of the one merged register behind r010's setup miss.
- The top's grid puts the M9 straps on the bump columns and lays uncut
  M8 straps between the lane rows' supply pin pairs: 1.178% on VDD and
  1.457% on VSS on a placed top, against 1.804% and 2.491% for r010's
  grid by the same analysis (r012).
- Every sample and adc reset port drives its lane pin through a BUFx3
  under the pin, at most 18.6 ps at SS against the 20 ps that the lane's
  window allows (r013, after the tree).

`make signoff` took 78 minutes for the lane and its views in r013, and 48
minutes for the top's stages up to the tree with the lane's sign-off run
on all cores beside them. By r011's and r013's stage times the whole run
is some six hours, over the six-hour aim; Section "Known weaknesses"
gives the parts.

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
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks, built by `make signoff` from an empty folder; `signoff run --release` SIGNOFF PASS, 26 checks, on the same database | run 27 (r013) |
| Lane setup, every corner | no violation | +11.3 ps at SS (sign-off, extracted) | run 14 (r009) |
| Lane hold, every corner and mode | no violation | +2.1 ps, shift mode at FF on a scan input; +11.5 ps in function mode (sign-off, extracted) | run 14 (r009) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, routing, DRC and LVS among them; slack open, IR drop fails (VSS), electrical fails on its `tool:` row and on a pending row left from r008, crossings on the chain-end entry (passes since commit 1a3db85) | run 20 (r010) |
| Top setup, every corner and mode | no violation | -7.2 ps at SS (sign-off, extracted): `end_win[2]`, an RVT scan flop, into lane 7's `ld_win[2]`, and -3.4 ps into lane 3's. With that flop swapped to SLVT (commit d48a0da) on the same database: +11.0 ps (sign-off, `--only`) | run 20; run 21 (r010) |
| Top hold, every corner and mode | no violation | +10.7 ps at FF in function mode, and met in shift mode, removal included (sign-off, extracted) | run 20 (r010) |
| Top routing | no violation | 0 router violations; sign-off's routing, DRC (sampled windows) and LVS pass on the grid with the M8 cuts | run 20 (r010) |
| Top global routing | no overflow | 0 overflow, 482,258 um, with repeaters on long wires and no clock group trim there; setup +10.0 ps, hold +10.1 ps after repair (flow estimates) | run 31 (r013) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, sign-off runs of r010 |
| DFE loop | next cycle | 1 cycle | bench `latency` |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency` |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency` |
| Coverage, both levels | 90% of lines and branches | 98.8% of lines, 98.7% of branches (lane and top) | sign-off coverage, in CI |
| Lane cells (estimate) | 27,000 | 27,146 synthesized, FFE_TAPS 4 (27,165 before commit f15c319) | run 14 (r009) |
| Top cells (estimate) | 16,000 | about 25,400 synthesized | run 1 |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.85%, top 8.13%, flat 5.23% (routed) | r010 |
| eq_clk insertion inside a lane | 220 ps (budget) | 164.6 to 190.0 ps at SS, skew 25.4 ps | r006 |
| Insertion delay, corner pin to any flop | 595 ps | 489.8 ps at SS, 394.9 at TT, 350.1 at FF (`scripts/flat_timing.py`, sign-off's netlists and SPEF) | r010 |
| Skew, all lanes and top | 100 ps | 53.2 ps at SS, 43.5 at TT, 41.1 at FF over 31,182 registers (flat) | r010 |
| Hold buffers, lane | under 8% of cell area | 4.07% (2,449 buffers); by corner and mode at most 1.32% (FF, function mode, `make hold-by-corner`) | r013 |
| Hold buffers, top | under 8% of cell area | 0.75% routed (ports 0.52%, shift repair 0.37%) | run 20 (r010) |
| Sample hold from the adc_clk pin | no violation | +17.0 ps at FF (flat, all eight ports); boundary hold between top and lanes +3.5 ps at FF (lane 5's `dec_data[2]` into the decision bank) | r010 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | run 14 (r009) |
| Static IR drop, lane | 0.5% | VDD 0.365%, VSS 0.353% | run 14 (r009) |
| Static IR drop, top | 2.5% | VDD 1.83%, VSS 2.568% at lane 7 (sign-off; r008 on the older grid: 1.338%, 1.973%) | run 20 (r010) |
| Static IR drop, top and lane added | 3% per rail | VDD 2.199%, VSS 2.921% (`scripts/ir_sum.py`) | r010 |
| Scan shift, every chain | flushed | lane 2 chains of 2,028 and 2,027 flops; top 16 chains of 2,423 or 2,424 cells on the routed top (`make signoff`) | r010 |
| Four-state reset check | no unknown control output | lane and top pass (`make signoff`) | r010 |

What is open is listed in `signoff/pending` with its figure.

Hold-buffer area of the lane by corner and mode, on r013's final lane
(`make hold-by-corner`; a buffer counts where some hold path misses
without it), against 8% of its 4,389.6 um2 of standard cells:

| Corner | Mode | Buffers | Area (um2) | Share |
|---|---|---|---|---|
| SS | func | 618 | 45.05 | 1.03% |
| SS | shift | 58 | 4.23 | 0.10% |
| TT | func | 658 | 47.97 | 1.09% |
| TT | shift | 75 | 5.47 | 0.12% |
| FF | func | 797 | 58.10 | 1.32% |
| FF | shift | 194 | 14.14 | 0.32% |

The top's table needs its final database, which r013 did not reach; the
script's first top run, on r011's finished top with two SRAM clocks
open, read at most 0.49%.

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
- The top's static drop on VSS was 2.568% at lane 7, over the 2.5%
  limit, and 1.83% on VDD (r010). r012 traced it to the M8 straps, which
  were cut around every stack of the other net, so that in the lane rows
  almost every piece spanned one M9 strap, and to M9 straps that did not
  follow the bump columns. The new grid reads 1.178% and 1.457% on a
  placed top by OpenROAD's analysis, which read r010's grid 0.03 and 0.08
  points under sign-off; sign-off has not judged it on a routed top.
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
- `make signoff` ran from an empty build folder in r013, but the top
  stopped at global routing, so the whole run has not yet ended in one
  session. By r013's stage times: the lane and its views 78 minutes, the
  top to global routing some 75 minutes, its detailed routing and one
  function-mode and one shift-mode repair round about 50 minutes each,
  the top's sign-off run about 30 and the checks after it 27: some six
  hours, over the aim. A repair round that changes nothing now routes
  nothing, and the lane's sign-off run takes four cores beside the top's
  build.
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
- The port buffers have not been routed clean: in r013's third build
  detailed routing left 13 M5 spacing markers between sample nets and
  VDD in the north edge band, between the buffers' row and the north
  lanes (ports 0 to 3), and none in the south band. Sign-off's port
  buffer check has not judged them. `scripts/hold_buffers.py`
  attributes a hold buffer behind a port buffer to a pin rather than to
  a port.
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
