# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Routed top level: eight lanes around the spine, its SRAMs and the top's wiring](doc/images/lantana_eq_routed.png)

The picture is the routed top level of r008 (run 13 of `runs/runs.rst`),
drawn by `make pictures` (`scripts/layout_picture.py`) from its final
database; the lanes stand as their abstracts. The routed lane of r009
(run 14, `make signoff` from the frozen RTL), in its upper metals and
supply straps:

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: not signed off.** `make signoff RECORD=1` at commit 94b55a1
(r009) rebuilt the lane from the frozen RTL, and the lane's whole
sign-off run ends **SIGNOFF PASS** (26 checks; setup +11.3 ps, hold
+2.1 ps, 19.91 mW). The run went on to build the top on the power grid
with the M8 cuts and four-cut stacks and routed it with 0 violations;
the session's end stopped it in the top's first repair round, so
`make signoff` has not run end to end.
The top's only whole sign-off run is r008's, on the older grid: SIGNOFF
FAIL with 22 checks passing, among them gate simulation, equivalence,
power and static IR drop (VDD 1.338%, VSS 1.973%). What failed there: a
VDD to VSS short in r007's grid (routing, LVS), 764 M7 shapes over the
width limit in the DRC deck's sampled windows (that grid's stacks), the
edge clock groups' phase registers 53 ps before the mean at SS (clocks,
limit 44 ps), slack misses of 1.1 to 7.6 ps, and 22 pins over the slew
limit. The repair stage on the routed database (commits 77d35d6 to
167f561) was tried on r008's routed top (r009): after its two
function-mode rounds, sign-off's slack, electrical and corners checks
(`--only`) find setup and slews met at every corner and one shift-mode
hold miss of 1.8 ps at FF, on a synchronizer input, which the
shift-mode round is there to repair; that round was not run. Its first round's clock group trim came
out 19 to 39 ps late; the trim's stage count was changed after it and
has not been routed. Every open item is in `signoff/pending` with its
figure.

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
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, the lane rebuilt from the frozen RTL by `make signoff` | run 14 (r009) |
| Lane setup, every corner | no violation | +11.3 ps at SS (sign-off, extracted) | run 14 (r009) |
| Lane hold, every corner and mode | no violation | +2.1 ps, shift mode at FF on a scan input; +11.5 ps in function mode (sign-off, extracted) | run 14 (r009) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, DRC, LVS and electrical open, slack, clocks and crossings fail (crossings passes since commit 1f1be73) | r008 |
| Top setup, every corner and mode | no violation | -3.1 ps at SS (sign-off, extracted): one path into port 7's SRAM address register; output `dec0_data[3]` -1.1 ps. After the repair stage's two function-mode rounds on that database: +7.7 ps at SS, both modes (sign-off, `--only`) | run 13 (r008); run 17 (r009) |
| Top hold, every corner and mode | no violation | -4.7 ps at FF in function mode (a phase register's scan output into a control register); -7.6 ps at FF in shift mode, four synchronizer inputs; removal -4.5 ps at FF in shift mode. After the repair stage's first round: -13.7 ps at FF, five endpoints behind the late clock group trim; after its second: function mode +10.2 ps at FF, shift mode -1.8 ps at FF on one synchronizer input, removal +1.2 ps (sign-off, `--only`) | run 13 (r008); runs 16 and 17 (r009) |
| Top routing | no violation | 0 router violations; one VDD to VSS short on M8 from the power grid (`signoff/pending`). On the grid with the M8 cuts: 0 router violations, not yet judged by sign-off | run 13 (r008); run 18 (r009) |
| Top global routing | no overflow | 0 overflow, 478,626 um | run 12 (r008) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, sign-off runs of r008 |
| DFE loop | next cycle | 1 cycle | bench `latency` |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency` |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency` |
| Coverage, both levels | 90% of lines and branches | 98.8% of lines, 98.7% of branches (lane and top) | sign-off coverage, in CI |
| Lane cells (estimate) | 27,000 | 27,146 synthesized, FFE_TAPS 4 (27,165 before commit f15c319) | run 14 (r009) |
| Top cells (estimate) | 16,000 | about 25,400 synthesized | run 1 |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.70%, top 7.98%, flat 5.07% (routed) | r008 |
| eq_clk insertion inside a lane | 220 ps (budget) | 164.6 to 190.0 ps at SS, skew 25.4 ps | r006 |
| Insertion delay, corner pin to any flop | 595 ps | 501.9 ps at SS, 405.6 at TT, 357.0 at FF (`scripts/flat_timing.py`, sign-off's netlists and SPEF) | r008 |
| Skew, all lanes and top | 100 ps | 91.6 ps at SS, 70.8 at TT, 59.9 at FF over 31,182 registers (flat) | r008 |
| Hold buffers, lane | under 8% of cell area | 4.14% (scan shift 2.55%, ports 0.93%) | r006, r008 |
| Hold buffers, top | under 8% of cell area | 0.72% routed (ports 0.52%, shift repair 0.37%) | run 13 (r008) |
| Sample hold from the adc_clk pin | no violation | +16.8 ps at FF (flat, all eight ports); boundary hold between top and lanes +4.8 ps at FF | r008 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | run 14 (r009) |
| Static IR drop, lane | 0.5% | VDD 0.365%, VSS 0.353% | run 14 (r009) |
| Static IR drop, top | 2.5% | VDD 1.338%, VSS 1.973% (sign-off, r007's grid) | r008 |
| Static IR drop, top and lane added | 3% per rail | VDD 1.710%, VSS 2.306% (`scripts/ir_sum.py`) | r008 |
| Scan shift, every chain | flushed | lane 2 chains of 2,028 and 2,027 flops (`make signoff`); top 16 chains of 2,423 or 2,424 cells on the routed top | r009, r008 |
| Four-state reset check | no unknown control output | lane and top pass (`make signoff`) | r009 |

What is open is listed in `signoff/pending` with its figure.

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
- The routed top of r008 carries r007's power grid. Its M8 straps short
  VDD to VSS over the other net's stacks from M9 to M6 (1,112 vias under
  the north lanes), and those stacks carry M7 pads over the M7 width
  limit. The flow cuts the straps around the other net's vias and keeps
  the stacks four cuts wide since commits ba56397 and 349bc7a; the top of
  r009's `make signoff` run carries that grid and is routed with 0
  violations, but has not been signed off or analysed for IR drop on it.
- The column and edge clock groups are trimmed on placement estimates at
  the tree stage; routed, r008's edge groups came 41 to 47 ps before
  their lanes' mean at SS, and their phase registers 53 ps before the
  mean (sign-off allows 44). The repair stage trims them again on the
  routed database. Its first trial timed each new stage at 2 to 5 ps
  (no parasitics on the new short nets) and added too many: routed, the
  groups came 19 to 39 ps late and left hold misses of up to 13.7 ps at
  FF. The stage count now comes from the groups' own routed stages
  (22.3 ps each at SS), checked as a count on r008's top but not routed.
  Trimming at global routing, before the timing repair there, would
  avoid the extra round.
- The repair stage's detailed routing sweeps the whole top in its first
  pass: a round took 49 to 73 minutes in r009, and the top has three
  rounds. The router stopped on scan enable pins without access points
  (DRT-1231) until the nets of the cells around such a pin were routed
  again; that was seen on one pin.
- `make signoff` from an empty build folder takes longer than a session
  here: by r009's stage times, over two hours for the lane, about three
  hours for the top to detailed routing, about an hour for each of the
  three repair rounds, then both sign-off runs and the top's hour-long
  scan shift, some nine hours in all. It completes only over more than one
  session, with the build folder kept, whose stamps skip finished
  stages.
- The rebuilt lane's hold in shift mode at FF is +2.1 ps on a scan input
  (r009); the top's flat timing found hold inside a lane 4 to 6 ps worse
  than the lane alone on other designs, and has not run on this lane.
- mac_clk and hclk are delayed at their pins to eq_clk's mean arrival at
  FF for shift mode, on the tree's placement estimates. After global
  routing their registers come 28 ps after eq_clk's mean at FF (r008),
  which shift-mode hold repair covers with 245 buffers; the stages are
  not trimmed again on routed estimates.
- The scan_out crossing entries name the last hclk and mac_clk registers
  of top chains 0 and 8 (`request_address[2]`,
  `u_grant_fifo.input_message[7]`); a new stitch that ends those chains
  elsewhere needs them renamed.
- The sample and adc reset ports run to the lanes' pins with no top
  buffer, which sign-off's electrical check reports (a `tool:` row): the
  lane's own input buffer at each pin stands in, checked by the lane's
  own run.
- `make signoff` has not run end to end: r008's run was stopped at the
  top's detailed routing, and r009's, which rebuilt and signed off the
  lane and routed the top, at the session's end in the top's first
  repair round.

## Tools

The project needs these tools, as installed on the ASAP7 machine:

- `signoff`, the project's sign-off command (`signoff help`); only SIGNOFF
  PASS counts as signed off
- OpenROAD and OpenSTA, Yosys with `read_slang`, KLayout
- Verilator 5 and Icarus Verilog 13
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
`runs/signoff.csv`). The checks that read the RTL or the flow's own
databases run beside the sign-off runs. From an empty build folder it
takes some nine hours on this machine by r009's stage times, longer than
a session; a stage runs again only when its inputs' content changes, so
a run with the build folder kept goes on where the last one stopped.

| Target | Builds |
|---|---|
| `make lane-place`, `make top-place` | a level through detailed placement |
| `make lane-views` | the lane's abstract and Liberty per corner |
| `make lane-final`, `make top-final` | a level to GDS, the lane with its views |
| `make signoff` | both levels, both sign-off runs and the own checks |
| `make own-checks` | scan shift, four-state, hold buffers, SLVT, flat timing, IR sum, bump sources |
| `make own-checks-bad` | each own check on its bad input, which it must reject |
| `make pictures` | the layout pictures in `doc/images` |

`build/` holds every result and is not committed. Stages rebuild when the
content of their inputs changes. `THREADS` (default 4) pins the thread count,
so runs repeat exactly.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, records and their outcomes
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something

The generated vectors in `tests/cases/isi_*` come from `model/gen_vectors.py`.
