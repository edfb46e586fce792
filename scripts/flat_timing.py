#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py
# Flat clock tree and boundary hold at every corner and mode
# ----------------------------------------------------------------------

# Run as: python3 scripts/flat_timing.py [--top X.v|X.odb] [--lane X.v|X.odb]
#         [--top-spef PATH] [--lane-spef PATH] [--ideal] [--sdc EXTRA.sdc]
# A SPEF path may hold {corner} (ss, tt, ff) or {CORNER} (SS, TT, FF).

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
PORT_ALLOWANCE_PS = 20.0
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def netlist_of(path, work, name):
    if not path.endswith(".odb"):
        return need(path)
    netlist = os.path.join(work, f"{name}.v")
    env = dict(os.environ, EXPORT_DB=need(path), EXPORT_VERILOG=netlist)
    with open(netlist + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/export_db.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"netlist export of {path} failed, see {netlist}.log")
    return need(netlist)


def spef_of(template, corner):
    if not template:
        return ""
    return need(template.replace("{corner}", corner.lower()).replace("{CORNER}", corner))


# ---------------------------------------------------------------- sessions

def session(corner, mode, args, top, lane, work):
    env = dict(os.environ, CORNER=corner, MODE=mode, TOP_NETLIST=top, LANE_NETLIST=lane,
               TOP_SPEF=spef_of(args.top_spef, corner), LANE_SPEF=spef_of(args.lane_spef, corner),
               IDEAL_CLOCKS="1" if args.ideal else "0", EXTRA_SDC=need(args.sdc) if args.sdc else "")
    log = os.path.join(work, f"{corner.lower()}_{mode}.log")
    with open(log, "w") as channel:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"],
                                    stdout=channel, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return corner, mode, None, f"sta timed out after {args.timeout} s, see {log}"
    with open(log) as channel:
        lines = [line.split()[1:] for line in channel if line.startswith("RESULT ")]
    if result.returncode != 0 or ["done"] not in lines:
        return corner, mode, None, f"sta stopped (exit {result.returncode}), see {log}"
    return corner, mode, lines, None


def show(slack):
    return "-" if slack is None else f"{slack:.1f}"


def judge(corner, mode, lines, ideal):
    failures = []
    notes = []
    arrivals = {}
    holds = []
    pin_holds = []
    buffered = None
    port_delays = {}
    for words in lines:
        if words[0] == "tree":
            clock, sinks, unclocked = words[1], int(words[3]), int(words[5])
        elif words[0] == "arrival":
            arrivals[words[1]] = (float(words[2]), float(words[3]), words[5])
        elif words[0] == "pin_hold":
            pin_holds.append((words[1], None if words[2] == "none" else float(words[2]),
                              " -> ".join(words[3:5])))
        elif words[0] == "hold":
            holds.append((words[1], words[2], None if words[3] == "none" else float(words[3]),
                          " -> ".join(words[4:6])))
        elif words[0] == "port_buffers":
            buffered = (int(words[1]), int(words[2]), words[3])
        elif words[0] == "port_delay":
            port_delays[words[1]] = (float(words[2]), words[3])
        elif words[0] == "parasitics" and words[1] != "extracted":
            notes.append("no SPEF, wires have no parasitics")

    label = f"{corner} {mode}"
    if unclocked:
        notes.append(f"{unclocked} of {sinks + unclocked} {clock} registers get no clock edge in OpenSTA")
    if ideal:
        notes.append("ideal clocks, so insertion delay and skew are not measured")
        if mode == "func":
            failures.append(f"{label}: eq_clk insertion delay and skew not measured")
    else:
        if not arrivals:
            failures.append(f"{label}: no clock arrival measured")
        else:
            latest = max(entry[1] for entry in arrivals.values())
            earliest = min(entry[0] for entry in arrivals.values())
            spread = latest - earliest
            print(f"  {label}: {clock} arrival from {earliest:.1f} to {latest:.1f} ps over {sinks} registers")
            for part in sorted(arrivals, key=lambda name: (name != "top", name)):
                early, late, pin = arrivals[part]
                print(f"    {part:<8} {early:>8.1f} {late:>8.1f}  latest {pin}")
            if mode == "func":
                if latest > INSERTION_LIMIT_PS:
                    failures.append(f"{label}: insertion delay {latest:.1f} ps, limit {INSERTION_LIMIT_PS:.0f} ps")
                if spread > SKEW_LIMIT_PS:
                    failures.append(f"{label}: skew {spread:.1f} ps, limit {SKEW_LIMIT_PS:.0f} ps")
            else:
                notes.append(f"shift arrival spread over every tree {spread:.1f} ps (not judged)")

    worst = [entry for entry in holds if entry[2] is not None]
    if not holds:
        failures.append(f"{label}: no boundary hold result")
    elif worst:
        slacks = {(lane, side): slack for lane, side, slack, _ in holds}
        lanes = sorted({lane for lane, _, _, _ in holds})
        cells = [f"{lane[2:]} {show(slacks.get((lane, 'in')))}/{show(slacks.get((lane, 'out')))}" for lane in lanes]
        print(f"  {label}: boundary hold slack in/out (ps): {', '.join(cells)}")
        lane, side, slack, path = min(worst, key=lambda entry: entry[2])
        print(f"  {label}: worst boundary hold {slack:.1f} ps ({lane} {side}, {path})")
        misses = [entry for entry in worst if entry[2] < 0]
        if misses:
            failures.append(f"{label}: hold missed on {len(misses)} of {len(holds)} lane edges, "
                            f"worst {slack:.1f} ps ({lane} {side})")
    if mode == "func":
        timed = [entry for entry in pin_holds if entry[1] is not None]
        if len(pin_holds) != 8 or len(timed) != 8:
            failures.append(f"{label}: sample pin hold measured on {len(timed)} of 8 ports")
        if timed:
            port, slack, path = min(timed, key=lambda entry: entry[1])
            print(f"  {label}: worst sample hold from the adc_clk pin {slack:.1f} ps ({port}, {path})")
            misses = [entry for entry in timed if entry[1] < 0]
            if misses:
                failures.append(f"{label}: sample hold from the pin missed on {len(misses)} of 8 ports, "
                                f"worst {slack:.1f} ps ({port})")

    if buffered is None:
        failures.append(f"{label}: port buffers not counted")
    else:
        found, ports, first = buffered
        print(f"  {label}: {found} of {ports} sample and adc reset ports meet a port buffer of their own")
        if not ports or found != ports:
            failures.append(f"{label}: {ports - found} of {ports} sample and adc reset ports have no port buffer "
                            f"of their own (first {first})")
    if mode == "func":
        if set(port_delays) != {"max", "min"}:
            failures.append(f"{label}: sample port delay to the lane not measured")
        else:
            longest, longest_port = port_delays["max"]
            shortest, shortest_port = port_delays["min"]
            print(f"  {label}: sample port to lane delay {shortest:.1f} ps ({shortest_port}) to "
                  f"{longest:.1f} ps ({longest_port}), allowance {PORT_ALLOWANCE_PS:.0f} ps")
            if longest > PORT_ALLOWANCE_PS:
                failures.append(f"{label}: sample port to lane delay {longest:.1f} ps ({longest_port}), "
                                f"allowance {PORT_ALLOWANCE_PS:.0f} ps")
            if shortest <= 0:
                failures.append(f"{label}: sample port to lane delay {shortest:.1f} ps ({shortest_port}), "
                                f"so the samples reach the lane ahead of the port")
    for note in notes:
        print(f"  note: {note}")
    return failures


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/lantana_eq/final.v")
    parser.add_argument("--lane", default="build/eq_lane/final.v")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--lane-spef", default="")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--ideal", action="store_true", help="before the clock tree is built")
    parser.add_argument("--sdc", help="constraints read after the mode's own")
    parser.add_argument("--work", default="build/own/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if bool(args.top_spef) != bool(args.lane_spef):
        raise CheckError("give the SPEF of both levels or of neither")

    os.makedirs(args.work, exist_ok=True)
    top = netlist_of(args.top, args.work, "lantana_eq")
    lane = netlist_of(args.lane, args.work, "eq_lane")

    runs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, args, top, lane, args.work), runs))

    failures = []
    print(f"flat timing of lantana_eq with {lane} in every lane")
    for corner, mode, lines, error in results:
        if error:
            failures.append(f"{corner} {mode}: {error}")
            continue
        failures += judge(corner, mode, lines, args.ideal)

    if failures:
        for failure in failures:
            print(f"FAIL flat_timing {failure}")
        return 1
    print(f"PASS flat_timing: insertion within {INSERTION_LIMIT_PS:.0f} ps, skew within "
          f"{SKEW_LIMIT_PS:.0f} ps, boundary hold and sample hold from the pin met, every sample and adc reset "
          f"port on a buffer of its own, samples within {PORT_ALLOWANCE_PS:.0f} ps of the lane, at every corner and mode")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL flat_timing: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL flat_timing: {type(error).__name__}: {error}")
        sys.exit(1)
