# Lantana-EQ

Lantana-EQ is the upstream burst-mode equalizer of an eight-port 50G-PON OLT
in ASAP7 at 1.131 GHz. Each of its eight lane partitions (`eq_lane`, hardened
once and placed eight times) takes 22 five-bit samples per cycle from a port's
front end, equalizes them with a parallel FFE and a one-tap DFE unrolled
across the word, trains its taps with a block sign-sign LMS unit, and sends 22
decisions per cycle to the FEC. The top (`lantana_eq`) holds the grant
manager, one 256x64 SRAM of taps and timing phase per port, per-port
statistics and an AHB-Lite slave.

![Placed top level: eight lanes around the spine with its eight SRAMs](doc/images/lantana_eq_placed.png)

The picture is the placed top level (run 3 of `runs/runs.rst`), drawn by
`make pictures` (`scripts/layout_picture.py`). The routed lane of r006, in
its upper metals and supply straps:

![Routed lane: M5 and M6 wiring over the supply straps](doc/images/eq_lane_routed.png)

**Status: not signed off.** The lane (`eq_lane`) is built from the
sources to GDS and its whole sign-off run ends **SIGNOFF PASS** (run 7 of
`runs/runs.rst`, record r006). The top (`lantana_eq`) is placed, has its
clock trees and is globally routed with no overflow (run 9, r007), but it is
not routed in detail, so it has no GDS and no whole sign-off run yet. After
global routing the flow reads hold +10.3 ps at FF and setup -96.9 ps at SS,
all of it on four scan paths timed in function mode. Every open item is in
`signoff/pending` with its figure.

The RTL is frozen at commit cd42182, the last change that a failing check
called for (the dispatcher's slots as unpacked arrays, so that the top's
four-state run compiles in Icarus). With the lanes started at 53%
utilization (52.8% measured, r002), the outline is: lane 99.792 x 80.460 um,
die 439.56 x 219.78 um, die area 96,606 um2.

## Targets and results

Each figure names the run that gave it (`runs/runs.rst`) or the sign-off
run at the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 7 (r006), 8ffb90e |
| Lane setup, every corner | no violation | +19.3 ps at SS (sign-off, extracted) | run 7 (r006) |
| Lane hold, every corner and mode | no violation | +8.6 ps (sign-off, extracted) | run 7 (r006) |
| Top setup and hold after the tree | no violation | +7.1 ps at SS, +8.4 ps at FF (flow, placement estimates) | run 8 (r007) |
| Top setup and hold after global routing | no violation | -96.9 ps at SS (four scan paths), +10.3 ps at FF (flow) | run 9 (r007) |
| Top global routing | no overflow | 0 overflow, 477,188 um | run 9 (r007) |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, this session |
| DFE loop | next cycle | 1 cycle | bench `latency` |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency` |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency` |
| Coverage, both levels | 90% of lines and branches | 98.7% of lines, 98.6% of branches | sign-off coverage, in CI |
| Lane cells (estimate) | 27,000 | 27,165 synthesized, FFE_TAPS 4 | run 1 |
| Top cells (estimate) | 16,000 | about 25,400 synthesized | run 1 |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 4.4% (routed), top 7.5% (after the tree) | r006, r007 |
| eq_clk insertion inside a lane | 220 ps (budget) | 164.6 to 190.0 ps at SS, skew 25.4 ps | r006 |
| Insertion delay, corner pin to any flop | 595 ps | 515.3 ps at SS (flow, after the tree) | r007 |
| Skew, all lanes and top | 100 ps | 118.3 ps at SS, 97.7 at TT, 87.1 at FF (flow, after the tree) | r007 |
| Hold buffers, lane | under 8% of cell area | 4.14% (scan shift 2.55%, ports 0.93%) | r006 |
| Hold buffers, top | under 8% of cell area | 5.54% after shift-mode hold repair (scan shift 5.47%); not measured after detailed routing | r007 |
| Sample hold from the adc_clk pin | no violation | lane +11.8 ps at FF (flow, after the tree) | r006 |
| Lane routing | no violation | 0 router violations, DRC and LVS clean | r006 |
| Static IR drop, lane | 0.5% | VDD 0.372%, VSS 0.333% | r006 |
| Static IR drop, top | 2.5% | not measured yet | open |
| Scan shift, every chain | flushed | lane 2 chains, top 16 chains of 2,423 or 2,424 cells | r006, r007 |
| Four-state reset check | no unknown control output | lane and top pass | this session |

What is open is listed in `signoff/pending` with its figure.

## Known weaknesses

These were found by tests, reviews of the code or reasoning, and are not
fixed yet:

- Mutants that survive the bench (sign-off mutants, this session's CI
  groups). In the top's draw: a low partial-product bit of one FFE tap (it
  moves y by one LSB at one position), the eq_clk stage of the mac_clk
  reset synchronizer stuck at 1 (release one cycle later), bit 1 of a
  silent-window close comparison in one lane, a statistics counter's
  middle segment cleared in every cycle and one of its bits stuck at 0 (no
  short run carries past 16 bits), and a record controller's
  access-in-flight flag inverted (it only delays AHB record accesses, whose
  wait states the datasheet leaves free). In the lane's draw: the DFE's
  fourth-stage valid stuck at 1, the first stage of the write pointer's
  synchronizer without reset, the preamble unit's step tracking enabled on
  every cycle, the elastic buffer's single-entry flag inverted, the record
  port's early-entry flag inverted, and three snapshot and store
  conditions of the record port. The draws pass the sign-off bars at both
  levels; these survivors have no better test yet.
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
- The top's eq_clk tree leaves 40 registers at the die's edges 40 to 95 ps
  after the median (phase registers beside the north and south phase
  ports, the AHB bridge's eq_clk side and the reset synchronizer at the
  west edge), so skew across lanes and top is 118.3 ps at SS against 100
  (r007). These are port registers too, which sign-off holds to 44 ps of
  the mean.
- The spine's horizontal tracks over the SRAMs are M6 alone. The top's
  global routing overflowed there with the platform's reduction of 0.25,
  and ends with no overflow with 0.15 on M2, M4 and M6 (r007). How the
  detailed router fares there is not known yet.
- Four scan paths of the top miss setup in function mode after global
  routing (r007): a lane's last lockup into a phase register at the north
  edge (-96.9 ps, a half cycle), and scan_in into lanes 7, 2 and 3 within
  the 884 ps bound (up to -23.6 ps).
- Flat timing across the hierarchy, the IR sum and the top's whole
  sign-off run need a routed top and have not run on one.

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
`runs/signoff.csv`). It takes about three hours on this machine: the lane's
detailed routing alone took 56 minutes in r006.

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
