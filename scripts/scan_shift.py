#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

# Run as: python3 scripts/scan_shift.py {eq_lane|lantana_eq} [--db X.odb] [--edit X.sed]
#         [--simulator verilator|icarus]

import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_DIR = os.path.join(PLATFORM, "verilog/stdcell")
LIBERTY_DIR = os.path.join(PLATFORM, "lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
POWER_UP = {"zeros": 0, "ones": 1, "random": 2}
PERIOD_NS = 10.0
OUTPUT_DELAY_NS = 0.01
MARGIN_CYCLES = 128
MIN_OVERLAP = 64


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


# ---------------------------------------------------------------- netlists

def export_netlist(database, netlist):
    env = dict(os.environ, EXPORT_DB=need(database), EXPORT_VERILOG=netlist)
    log = netlist + ".log"
    run(["openroad", "-no_init", "-exit", "scripts/export_db.tcl"], log, 600, env)
    need(netlist)


# Every flavour has the function of its RVT twin, and only RVT models
# ship with the platform.
def map_flavours(netlist):
    with open(netlist) as channel:
        text = channel.read()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    with open(netlist, "w") as channel:
        channel.write(text)


def apply_edit(netlist, edit):
    with open(netlist) as channel:
        before = channel.read()
    run(["sed", "-i", "-f", need(edit), netlist], netlist + ".edit.log", 120)
    with open(netlist) as channel:
        if channel.read() == before:
            raise CheckError(f"{edit} changed nothing in {netlist}")


def top_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as channel:
        for line in channel:
            if line.startswith(f"module {module} "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                ports.append((match.group(1), match.group(5), width))
            elif re.match(r"\s*(wire|endmodule|\w+_ASAP7)", line):
                break
    if not ports:
        raise CheckError(f"no ports of {module} found in {netlist}")
    return ports


# ---------------------------------------------------------------- cells

# The platform's models have no delay, so a flop behind a clock gate can
# see a neighbour's new value on the same edge. Every flop and latch is
# wrapped with a 10 ps output delay to avoid that race.
def write_cells(path):
    source = os.path.join(CELL_DIR, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    with open(need(source)) as channel:
        text = channel.read()

    wrappers = []
    for match in re.finditer(r"module (\w+) \(([^)]*)\);(.*?)endmodule", text, re.S):
        name, pins, body = match.group(1), match.group(2), match.group(3)
        if not SEQUENTIAL.match(name):
            continue
        outputs = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
        outputs = [pin.strip() for group in outputs for pin in group.split(",")]
        pins = [pin.strip() for pin in pins.split(",")]
        lines = [f"module {name} ({', '.join(pins)});"]
        for pin in pins:
            direction = "output" if pin in outputs else "input"
            lines.append(f"  {direction} {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {name}_cell core ({connections});")
        for pin in outputs:
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {pin} = {pin}_cell;")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    renamed = re.sub(r"module (\w+) \(",
                     lambda m: f"module {m.group(1)}_cell (" if SEQUENTIAL.match(m.group(1)) else m.group(0),
                     text)
    with open(path, "w") as channel:
        channel.write(renamed)
        channel.write("\n`timescale 1ns/1ps\n")
        channel.write("\n\n".join(wrappers) + "\n")
    if not wrappers:
        raise CheckError(f"no flop or latch models found in {source}")

    others = sorted(os.path.join(CELL_DIR, name) for name in os.listdir(CELL_DIR)
                    if name.startswith("asap7sc7p5t_") and "_SEQ_" not in name and name.endswith(".v"))
    return [path] + others


# Verilator rejects the platform's models (UDPs and specify blocks), so
# its cells are built from the kit's Liberty. Yosys leaves out the clock
# gates, whose function is a state table, and those are written here.
def write_liberty_cells(path):
    sources = []
    for group in LIBERTY_GROUPS:
        found = glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if len(found) != 1:
            raise CheckError(f"{len(found)} RVT TT Liberty files of group {group} in {LIBERTY_DIR}, one expected")
        sources += found

    script = " ".join(f"read_liberty -ignore_miss_func {source};" for source in sources)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {path}"], path + ".log", 300)
    with open(need(path)) as channel:
        written = set(re.findall(r"^module (\w+)", channel.read(), re.M))

    gates = set()
    for source in sources:
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as channel:
            gates.update(re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock_gating_integrated_cell\s*:\s*\"?latch_posedge",
                                    channel.read()))
    if not gates:
        raise CheckError(f"no clock gate found in the Liberty files of {LIBERTY_DIR}")

    with open(path, "a") as channel:
        for name in sorted(gates - written):
            channel.write(f"""
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    return [path]


def check_models(netlists, cells):
    defined = set()
    used = set()
    for path in netlists + cells:
        with open(path) as channel:
            text = channel.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if path in netlists:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, such as {', '.join(missing[:8])}")


# ---------------------------------------------------------------- chains

def read_chains(report):
    segments = {}
    links = {}
    with open(need(report)) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].split()[:1] == ["chain"]:
        raise CheckError(f"{report} has no chain table")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) == 6 and words[1] == "-" and words[3].isdigit():
            links[int(words[0])] = (words[2], int(words[3]))
        elif len(words) == 5 and words[3].isdigit():
            segments.setdefault(int(words[0]), []).append((words[1], int(words[3]), int(words[4])))
        else:
            raise CheckError(f"{report}: unreadable line '{line}'")
    return segments, links


def expected_lengths(level_report, lane_report):
    segments, links = read_chains(level_report)
    lane_segments = read_chains(lane_report)[0] if lane_report else {}
    chains = {}
    for chain, rows in segments.items():
        flops = sum(row[1] for row in rows)
        lockups = sum(row[2] for row in rows)
        if chain in links:
            lane_chain = links[chain][1]
            if lane_chain not in lane_segments:
                raise CheckError(f"chain {chain} continues into lane chain {lane_chain}, which the lane report lacks")
            flops += sum(row[1] for row in lane_segments[lane_chain])
            lockups += sum(row[2] for row in lane_segments[lane_chain])
        chains[chain] = (flops, lockups)
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chains in {level_report} are not numbered 0 to {len(chains) - 1}")
    return chains


# ---------------------------------------------------------------- bench

def write_bench(path, level, ports, design, width, cycles, stimulus):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}

    connections = []
    for direction, name, size in ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "test_clock"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name == "scan_en":
            value = "1'b1"
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name}({value})")
    if "test_clock" not in "".join(connections):
        raise CheckError("no clock port of the design file is a port of the netlist")
    connections = ",\n".join(connections)

    text = f"""`timescale 1ns/1ps
module scan_tb;
  reg             test_clock = 1'b0;
  reg [{width - 1}:0]  scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0]  stimulus [0:{cycles - 1}];
  integer         cycle;

  {level} dut (
{connections}
  );

  // scan_out is sampled just ahead of each rising edge
  initial begin
    $readmemb("{stimulus}", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS * 0.4};
      $display("OUT %b", scan_out);
      #{PERIOD_NS * 0.1} test_clock = 1'b1;
      #{PERIOD_NS * 0.5} test_clock = 1'b0;
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as channel:
        channel.write(text)


# ---------------------------------------------------------------- analysis

def read_samples(log, cycles, width):
    with open(need(log)) as channel:
        lines = channel.read().splitlines()
    if "DONE" not in lines:
        raise CheckError(f"simulation did not finish, see {log}")
    rows = [line[4:].strip().lower() for line in lines if line.startswith("OUT ")]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise CheckError(f"{log} holds {len(rows)} samples, {cycles} expected")
    return ["".join(row[width - 1 - chain] for row in rows) for chain in range(width)]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(sent, seen):
    cycles = len(sent)
    found = []
    for delay in range(1, cycles - MIN_OVERLAP + 1):
        tail = seen[delay:]
        if tail == sent[:cycles - delay]:
            found.append((delay, 0))
        elif tail == invert(sent[:cycles - delay]):
            found.append((delay, 1))
    return found


def describe(seen):
    known = [bit for bit in seen if bit in "01"]
    if not known:
        return "scan_out never known"
    first = next(index for index, bit in enumerate(seen) if bit in "01")
    last = len(seen.rstrip(seen[-1]))
    if len(set(seen[first:])) == 1 or (seen[-1] in "01" and len(seen) - last >= MIN_OVERLAP):
        start = max(first, last)
        return f"scan_out stuck at {seen[start]} from cycle {start}"
    return f"scan_out known from cycle {first}, no delay matches the input"


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["eq_lane", "lantana_eq"])
    parser.add_argument("--db")
    parser.add_argument("--chains")
    parser.add_argument("--lane-db", default="build/eq_lane/7_dpl.odb")
    parser.add_argument("--lane-chains", default="build/eq_lane/reports/scan_chains.rpt")
    parser.add_argument("--work")
    parser.add_argument("--edit", help="sed script applied to the level's netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build jobs")
    args = parser.parse_args()

    level = args.level
    database = args.db or f"build/{level}/7_dpl.odb"
    report = args.chains or f"build/{level}/reports/scan_chains.rpt"
    work = args.work or f"build/own/scan_{level}"
    design_file = "designs/eq_lane.json" if level == "eq_lane" else "design.json"
    os.makedirs(work, exist_ok=True)

    with open(need(design_file)) as channel:
        design = json.load(channel)

    # Netlists
    netlist = os.path.join(work, f"{level}.v")
    export_netlist(database, netlist)
    map_flavours(netlist)
    if args.edit:
        apply_edit(netlist, args.edit)
    sources = [netlist]
    lane_report = None
    if level == "lantana_eq":
        lane_netlist = os.path.join(work, "eq_lane.v")
        export_netlist(args.lane_db, lane_netlist)
        map_flavours(lane_netlist)
        sources += [lane_netlist, need("tb/models/fakeram_256x64.v")]
        lane_report = args.lane_chains

    # Chains and stimulus
    chains = expected_lengths(report, lane_report)
    width = len(chains)
    ports = top_ports(netlist, level)
    scan_widths = {name: size for _, name, size in ports if name in ("scan_in", "scan_out")}
    if scan_widths != {"scan_in": width, "scan_out": width}:
        raise CheckError(f"netlist scan ports {scan_widths} do not match {width} chains in {report}")

    cycles = max(flops for flops, _ in chains.values()) + MARGIN_CYCLES
    generator = random.Random(args.seed)
    sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
    stimulus = os.path.join(work, "stimulus.txt")
    with open(stimulus, "w") as channel:
        for cycle in range(cycles):
            channel.write("".join(sent[chain][cycle] for chain in reversed(range(width))) + "\n")

    bench = os.path.join(work, "scan_tb.v")
    write_bench(bench, level, ports, design, width, cycles, os.path.abspath(stimulus))

    # Simulation on Icarus
    if args.simulator == "icarus":
        cells = write_cells(os.path.join(work, "cells.v"))
        image = os.path.join(work, "scan_tb.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_tb", bench] + sources + cells,
            os.path.join(work, "compile.log"), 1200)
        simulation_log = os.path.join(work, "simulate.log")
        run(["vvp", "-n", image], simulation_log, args.timeout)
        samples = {None: read_samples(simulation_log, cycles, width)}

    # Simulation on Verilator
    # Its scheduler settles every clock, gated ones too, before any flop
    # takes a new value, so the cells need no output delay and the bench
    # alone is timed.
    else:
        cells = write_liberty_cells(os.path.join(work, "liberty_cells.v"))
        check_models(sources, cells)
        build = os.path.join(work, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        options = ["--cc", "--exe", "--main", "--timing", "-j", str(args.jobs),
                   "--top-module", "scan_tb", "-Mdir", build,
                   "--timescale", "1ns/1ps", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique"]

        # The lane is built once for its eight instances, since the flat
        # top takes three times as long.
        makefile = "Vscan_tb.mk"
        target = []
        if level == "lantana_eq":
            config = os.path.join(work, "hierarchy.vlt")
            with open(config, "w") as channel:
                channel.write('`verilator_config\nhier_block -module "eq_lane"\n')
            options += ["--hierarchical", config]
            makefile, target = "Vscan_tb_hier.mk", ["hier_build"]

        # Verilator only writes the C++ here, and make builds it. Verilator
        # 5.046's own build (--binary) runs its hierarchical makefile with
        # -j, whose rule for a block's files has two targets, so that two
        # verilations of eq_lane wrote the same headers at once: r016's
        # build stopped on a cut-off Veq_lane___024root.h ('unterminated
        # #ifndef'). The verilation without a build runs each block once.
        # The model runs for seconds, so its C++ is built without
        # optimisation, which halves the build.
        run(["verilator"] + options + [bench] + sources + cells, os.path.join(work, "compile.log"), 1800)
        run(["make", "-C", build, "-f", makefile, "-j", str(args.jobs),
             "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"] + target,
            os.path.join(work, "build.log"), 1800)
        image = need(os.path.join(build, "Vscan_tb"))

        # Flops are two-state here, so every chain must flush from all
        # three power-up states, where Icarus would fail it on an unknown.
        samples = {}
        for state, code in POWER_UP.items():
            simulation_log = os.path.join(work, f"simulate_{state}.log")
            run([image, f"+verilator+rand+reset+{code}", f"+verilator+seed+{args.seed}"],
                simulation_log, args.timeout)
            samples[state] = read_samples(simulation_log, cycles, width)

    # Results
    failures = 0
    print(f"scan shift of {level}: {width} chains, {cycles} cycles at {PERIOD_NS:.0f} ns")
    if args.simulator == "verilator":
        print(f"verilator from power-up states {', '.join(POWER_UP)}")
    print(f"{'chain':>5}  {'flops':>6}  {'lockups':>7}  {'measured':>8}  {'inverts':>7}  result")
    for chain in range(width):
        flops, lockups = chains[chain]
        expected = (flops, flops % 2)
        for state, seen in samples.items():
            found = measure(sent[chain], seen[chain])
            if found != [expected]:
                break
        if found == [expected]:
            measured, inverts, result = found[0][0], "yes" if found[0][1] else "no", "pass"
        else:
            failures += 1
            if found:
                measured = ",".join(str(delay) for delay, _ in found)
                inverts = ",".join("yes" if flip else "no" for _, flip in found)
                result = "FAIL"
            else:
                measured, inverts, result = "-", "-", f"FAIL {describe(seen[chain])}"
            if state:
                result = result.replace("FAIL", f"FAIL (power-up {state})", 1)
        print(f"{chain:>5}  {flops:>6}  {lockups:>7}  {measured:>8}  {inverts:>7}  {result}")

    if failures:
        print(f"FAIL scan_shift {level}: {failures} of {width} chains broken or of the wrong length")
        return 1
    print(f"PASS scan_shift {level}: {width} chains flushed at the stitched lengths")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL scan_shift: {type(error).__name__}: {error}")
        sys.exit(1)
