# ----------------------------------------------------------------------
# hold_by_corner.py
# Hold-buffer area that each corner and mode need
# ----------------------------------------------------------------------

# Run as: python3 scripts/hold_by_corner.py LEVEL --db DB --spef SPEF --sdc 'X.{mode}.sdc'
#           [--lef LEF ...] [--lib 'Y_{corner}.lib' ...] --work DIR

import argparse
import os
import subprocess
import sys

LIMIT_PCT = 8.0
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
KEYS = ("corner", "mode", "cell_area_um2", "all_buffers", "all_area_um2", "needed_buffers",
        "needed_area_um2", "all_wns_ps", "all_misses", "needed_wns_ps", "needed_misses", "rounds")


class CheckError(Exception):
    pass


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    return path


# ---------------------------------------------------------------- sessions

def run_session(options, corner, mode, lefs, libs, sdc):
    stem = os.path.join(options.work, f"{corner.lower()}_{mode}")
    result = stem + ".txt"
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       BLOCK=options.level,
                       THREADS=os.environ.get("THREADS", "2"),
                       HOLD_CORNER=corner,
                       HOLD_MODE=mode,
                       HOLD_DB=options.db,
                       HOLD_SPEF=options.spef,
                       HOLD_SDC=sdc,
                       HOLD_LEFS=" ".join(lefs),
                       HOLD_LIBS=" ".join(libs),
                       HOLD_OUT=result)
    command = ["openroad", "-no_init", "-exit", "scripts/hold_by_corner.tcl"]
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner} {mode}: no result within {options.timeout} s ({stem}.log)")
    if status != 0 or not os.path.isfile(result):
        raise CheckError(f"{corner} {mode}: the session ended with status {status} and no result ({stem}.log)")
    return parse_result(result, corner, mode)


def parse_result(path, corner, mode):
    values = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in KEYS:
                raise CheckError(f"{path}: unread line '{line.rstrip()}'")
            values[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    if values["corner"] != corner or values["mode"] != mode:
        raise CheckError(f"{path}: holds {values['corner']} {values['mode']}, not {corner} {mode}")
    for key in KEYS[2:]:
        values[key] = float(values[key])
    if values["cell_area_um2"] <= 0:
        raise CheckError(f"{path}: no standard cells")
    return values


# ---------------------------------------------------------------- report

def report(options, results):
    first = results[(CORNERS[0], MODES[0])]
    cell_area = first["cell_area_um2"]
    for values in results.values():
        if values["all_buffers"] != first["all_buffers"] or abs(values["cell_area_um2"] - cell_area) > 1e-3:
            raise CheckError("the sessions read different databases")

    print(f"hold buffers of {options.level} by corner and mode, from {options.db}")
    print(f"standard-cell area {cell_area:.1f} um2, hold buffers {int(first['all_buffers'])} "
          f"of {first['all_area_um2']:.2f} um2 ({100.0 * first['all_area_um2'] / cell_area:.3f}%)")
    print(f"{'corner':<7} {'mode':<6} {'needed':>7} {'area_um2':>9} {'share_pct':>9} "
          f"{'wns_all_ps':>10} {'wns_needed_ps':>13} {'misses':>7} {'rounds':>7}")
    worst = None
    for corner in CORNERS:
        for mode in MODES:
            values = results[(corner, mode)]
            share = 100.0 * values["needed_area_um2"] / cell_area
            print(f"{corner:<7} {mode:<6} {int(values['needed_buffers']):>7} {values['needed_area_um2']:>9.2f} "
                  f"{share:>9.3f} {values['all_wns_ps']:>10.2f} {values['needed_wns_ps']:>13.2f} "
                  f"{int(values['all_misses']):>7} {int(values['rounds']):>7}")
            if worst is None or share > worst[0]:
                worst = (share, corner, mode)

    print("note: a buffer is needed at a corner and mode when, with the cell delay of every buffer not "
          "needed there taken as zero, some hold path misses. Wires, loads and slews stay as built, "
          "and only the buffers in the database are counted, not those that a repair at that corner "
          "alone would have placed.")
    for (corner, mode), values in results.items():
        if values["needed_misses"] > values["all_misses"]:
            raise CheckError(f"{corner} {mode}: the buffers counted leave {int(values['needed_misses'])} "
                             f"hold misses, against {int(values['all_misses'])} with every buffer")
        if values["all_misses"]:
            print(f"note: {int(values['all_misses'])} endpoints miss hold at {corner} {mode} with every "
                  f"buffer in (worst {values['all_wns_ps']:.2f} ps), and their buffers count as needed")
    if first["all_buffers"] == 0:
        print("note: the database holds no hold buffers, so every share is 0")

    share, corner, mode = worst
    verdict = "FAIL" if share >= LIMIT_PCT else "PASS"
    print(f"{verdict} hold_by_corner {options.level}: worst {share:.2f}% of standard-cell area "
          f"at {corner} {mode}, limit {LIMIT_PCT}%")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints, with {mode} for func or shift")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--lib", action="append", default=[], help="its Liberty, with {corner} for ss, tt or ff")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    if not os.path.isfile(f"flow/{options.level}/setup.tcl"):
        raise CheckError(f"no level {options.level} in flow/")
    if "{mode}" not in options.sdc:
        raise CheckError("the constraints path holds no {mode}")
    if len(options.lef) != len(options.lib) or any("{corner}" not in lib for lib in options.lib):
        raise CheckError("every --lef needs one --lib that holds {corner}")

    require(options.db, "database")
    require(options.spef, "parasitics")
    lefs = [require(lef, "abstract") for lef in options.lef]
    sdcs = {mode: require(options.sdc.format(mode=mode), f"{mode} constraints") for mode in MODES}
    libs = {corner: [require(lib.format(corner=corner.lower()), f"{corner} Liberty") for lib in options.lib]
            for corner in CORNERS}

    os.makedirs(options.work, exist_ok=True)
    results = {}
    for corner in CORNERS:
        for mode in MODES:
            results[(corner, mode)] = run_session(options, corner, mode, lefs, libs[corner], sdcs[mode])
            print(f"{corner} {mode}: {int(results[(corner, mode)]['needed_buffers'])} buffers needed", flush=True)
    return report(options, results)


try:
    status = main()
except CheckError as error:
    print(f"FAIL hold_by_corner: {error}")
    status = 1
except Exception as error:
    print(f"FAIL hold_by_corner: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
