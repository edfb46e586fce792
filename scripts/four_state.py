#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py
# Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------

# Run as: python3 scripts/four_state.py {eq_lane|lantana_eq} [--design X.json]
#         [--patch RTL_FILE SED_FILE]

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

BENCHES = {
    "eq_lane":    ("designs/eq_lane.json", "scripts/four_state_lane.sv", "four_state_lane"),
    "lantana_eq": ("design.json",          "scripts/four_state_top.sv",  "four_state_top"),
}
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


# A patched copy of one RTL file stands in for the original, so that a
# known fault can be shown to fail the check.
def patched_copy(rtl_file, script, work):
    copy = os.path.join(work, os.path.basename(rtl_file))
    shutil.copyfile(need(rtl_file), copy)
    run(["sed", "-i", "-f", need(script), copy], copy + ".log", 60)
    with open(rtl_file) as original, open(copy) as changed:
        if original.read() == changed.read():
            raise CheckError(f"{script} changed nothing in {rtl_file}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--work")
    parser.add_argument("--design", help="design file that names the RTL, in place of the level's own")
    parser.add_argument("--patch", nargs=2, metavar=("RTL_FILE", "SED_FILE"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design_file, bench, bench_top = BENCHES[args.level]
    design_file = args.design or design_file
    work = args.work or f"build/own/four_state_{args.level}"
    os.makedirs(work, exist_ok=True)

    with open(need(design_file)) as channel:
        files = json.load(channel)["files"]
    if args.patch:
        rtl_file, script = args.patch
        if rtl_file not in files:
            raise CheckError(f"{rtl_file} is not a source of {args.level}")
        files = [patched_copy(rtl_file, script, work) if name == rtl_file else name for name in files]
    sources = [need(name) for name in files + MODELS + [bench]]

    image = os.path.join(work, "bench.vvp")
    run(["iverilog", "-g2012", "-gsupported-assertions", "-s", bench_top, "-o", image] + sources,
        os.path.join(work, "compile.log"), 300)
    log = os.path.join(work, "simulate.log")
    run(["vvp", "-n", image], log, args.timeout)

    with open(log) as channel:
        lines = channel.read().splitlines()
    summary = None
    for line in lines:
        if line.startswith("UNKNOWN"):
            print(line)
        match = re.match(r"FOUR_STATE \S+ checked (\d+) cycles, (\d+) control and (\d+) data samples unknown", line)
        if match:
            summary = [int(value) for value in match.groups()]
    if summary is None:
        raise CheckError(f"no summary line in {log}")

    cycles, control, data = summary
    print(f"four-state run of {args.level}: {cycles} cycles after reset, "
          f"{control} control and {data} data output samples unknown")
    if control:
        print(f"FAIL four_state {args.level}: {control} control output samples unknown after reset")
        return 1
    print(f"PASS four_state {args.level}: every control output known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL four_state: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL four_state: {type(error).__name__}: {error}")
        sys.exit(1)
