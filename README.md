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
`make pictures` (`scripts/layout_picture.py`).

**Status: not signed off.** Both levels are placed at 884 ps. The lane has
its clock trees, is routed with no router violation and has its GDS and
hand-off views; its whole sign-off run ends SIGNOFF OPEN with 25 checks
passing (setup +10.1 ps at SS) and gatesim and record open. The top's clock tree has run only as a trial, and the top is not
routed yet. Every open item is in `signoff/pending`.

## Targets and results

Each figure names the run that gave it (`runs/runs.rst`) or the sign-off
run at the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| eq_clk at SS, lane | 884 ps | +5.8 ps slack after detail placement, ideal clocks | run 2, c1d5d59 |
| eq_clk at SS, top | 884 ps | +5.1 ps slack after detail placement, ideal clocks | run 3, c1d5d59 |
| Throughput | 199 Gb/s | 199.1 Gb/s (`FIGURE throughput_gbps`) | bench `workload`, 78e7e24 |
| DFE loop | next cycle | 1 cycle | bench `latency`, 78e7e24 |
| Error to FFE taps | 11 cycles | 10 cycles | bench `latency`, 78e7e24 |
| Grant to staged record | 14 cycles | 8 cycles | bench `latency`, 78e7e24 |
| Lane cells (estimate) | 27,000 | 27,165 synthesized, FFE_TAPS 4 | run 1 |
| Top cells (estimate) | 16,000 | about 25,400 synthesized | run 1 |
| Lane starting utilization | 53% | 52.8% | run 2 |
| Channels | 10 um at most | 8 um | run 3 |
| SLVT share | 35% at most | lane 2.4%, top 3.8% | runs 2 and 3 |
| eq_clk insertion inside a lane | 220 ps (budget) | 199.3 ps at SS, skew 29.9 ps | r003 |
| Insertion delay, corner pin to any flop | 595 ps | not measured on a built top tree yet | open |
| Skew, all lanes and top | 100 ps | 112 ps at SS in the top's trial tree | open |
| Hold buffers, lane | under 8% of cell area | 2.77% | r003 |
| Hold buffers, top | under 8% of cell area | not measured yet | open |
| Lane setup at SS after routing | no violation | +10.1 ps (sign-off, extracted); -15.7 ps before the port, scan-enable and margin fixes | r004, whole lane run after 094b6c1 |
| Lane routing | no violation | 0 router violations, no overflow, 0 DRC markers beyond stock | r004 |
| Static IR drop, lane | 0.5% | 0.37% | r004 |
| Static IR drop, top | 2.5% | not measured yet | open |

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
sign-off groups (lock, design, bench) at both levels, the lane flow through
global placement with its constraint, supply and floorplan checks, the two
bad-input checks of the flow, and the early sign-off runs on the placed lane
and the stitched top. It ends with one line, `N passed, N failed`.

| Target | Builds |
|---|---|
| `make lane-place`, `make top-place` | a level through detailed placement |
| `make lane-views` | the lane's abstract and Liberty per corner |
| `make own-checks` | scan shift, four-state, hold buffers, SLVT, flat timing, IR sum |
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
