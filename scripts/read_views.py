# ----------------------------------------------------------------------
# read_views.py
# Hand-off views read back by their tools
# ----------------------------------------------------------------------

# Run as: $PYTHON_EXE scripts/read_views.py LEVEL FOLDER [--macro NAME=FOLDER ...]

import argparse
import os
import re
import subprocess
import sys

import klayout.db

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class CheckError(Exception):
    pass


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner.lower()}.lib" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


# ---------------------------------------------------------------- sessions

# A tool session of read_views.tcl, its READ lines by key, and its log
def run_tool(options, tool, name, settings):
    log_path = os.path.join(options.work, f"{name}.log")
    environment = dict(os.environ, READ_TOOL=tool, READ_BLOCK=options.level, READ_DIR=options.folder,
                       READ_MACROS=" ".join(options.macro), **settings)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-exit", "scripts/read_views.tcl"]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/read_views.tcl"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: no end within {options.timeout} s ({log_path})")
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CheckError(f"{name}: {tool} ended with status {status}: {errors[-1] if errors else log_path}")
    figures = {}
    for line in text.splitlines():
        if line.startswith("READ "):
            key, *values = line.split()[1:]
            figures[key] = values
    return figures, text


def need(figures, key, name):
    if key not in figures:
        raise CheckError(f"{name}: the session gave no {key}")
    return figures[key]


# Warnings that OpenSTA gives on constraints, such as a name that matches
# nothing
def constraint_warnings(text, sdc):
    return [line for line in text.splitlines()
            if line.startswith("Warning") and os.path.basename(sdc) in line]


# Drivers that the parasitics leave out, whole or in part. An input port
# that drives nothing has no wire, so it is allowed.
def unannotated(text, name, idle):
    match = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)"
                      r"Found (\d+) partially unannotated drivers\.\n((?: \S+\n)*)", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{name}: no parasitic annotation report")
    missing = match.group(2).split()
    partial = match.group(4).split()
    if len(missing) != int(match.group(1)) or len(partial) != int(match.group(3)):
        raise CheckError(f"{name}: the parasitic annotation report lists other counts than it gives")
    return tuple(driver for driver in missing if driver not in idle), len(missing), tuple(partial)


# ---------------------------------------------------------------- GDS

def read_gds(path, level):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"{path}: top cells {tops}, not {level} alone")
    top = layout.cell(level)
    box = top.dbbox()
    if box.empty():
        raise CheckError(f"{path}: the cell {level} is empty")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    return box, layout.cells(), empty


# ---------------------------------------------------------------- report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--macro", action="append", default=[], help="NAME=FOLDER of a hardened block inside")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    for name in view_files(options.level):
        if not os.path.isfile(os.path.join(options.folder, name)):
            raise CheckError(f"no {name} in {options.folder}")
    for entry in options.macro:
        name, _, folder = entry.partition("=")
        for view in [f"{name}.lef"] + [f"{name}_{corner.lower()}.lib" for corner in CORNERS]:
            if not os.path.isfile(os.path.join(folder, view)):
                raise CheckError(f"no {view} in {folder}, which --macro {entry} names")
    os.makedirs(options.work, exist_ok=True)
    level = options.level
    rows = []

    box, cells, empty = read_gds(os.path.join(options.folder, f"{level}.gds"), level)
    blank = [name for name in empty if not name.startswith("fakeram")]
    if blank:
        raise CheckError(f"{level}.gds: {len(blank)} cells without layout (first {', '.join(blank[:3])})")
    print(f"gds: {level}.gds read", flush=True)

    figures, _ = run_tool(options, "openroad", "openroad", {})
    width, height = (float(value) for value in need(figures, "lef_size_um", "openroad"))
    instances = int(need(figures, "netlist_instances", "openroad")[0])
    ports = int(need(figures, "netlist_ports", "openroad")[0])
    pins = int(need(figures, "lef_pins", "openroad")[0])
    if box.left < -1.0 or box.bottom < -1.0 or box.right > width + 1.0 or box.top > height + 1.0:
        raise CheckError(f"{level}.gds: the layout ({box}) leaves the abstract's {width} x {height} um")
    print("openroad: abstract and netlist read", flush=True)

    rows.append(("gds", f"{level}.gds", "KLayout",
                 f"top cell {level}, {box.width():.3f} x {box.height():.3f} um, {cells} cells"))
    rows.append(("lef", f"{level}.lef", "OpenROAD",
                 f"macro {level}, {width:.3f} x {height:.3f} um, {pins} signal pins, as the netlist's ports"))
    rows.append(("netlist", f"{level}.v", "OpenROAD", f"linked, {instances} instances, {ports} ports"))

    timing = []
    annotation = set()
    for corner in CORNERS:
        for mode in MODES:
            name = f"sta_{corner.lower()}_{mode}"
            figures, text = run_tool(options, "sta", name, {"READ_CORNER": corner, "READ_MODE": mode})
            setup = float(need(figures, "setup_wns_ps", name)[0])
            hold = float(need(figures, "hold_wns_ps", name)[0])
            liberty_pins = int(need(figures, "liberty_pins", name)[0])
            warnings = constraint_warnings(text, f"{level}.{mode}.sdc")
            if warnings:
                raise CheckError(f"{name}: {len(warnings)} warnings on the constraints, first: {warnings[0]}")
            annotation.add(unannotated(text, name, need(figures, "idle_ports", name)))
            timing.append((corner, mode, setup, hold))
            print(f"{name}: read", flush=True)
        rows.append(("liberty", f"{level}_{corner.lower()}.lib", "OpenSTA",
                     f"cell {level}, {liberty_pins} pins and buses, every netlist port"))
    if len(annotation) != 1:
        raise CheckError("the parasitics left out different drivers from one session to the next")
    bare, missing, partial = annotation.pop()
    rows.append(("spef", f"{level}.spef", "OpenSTA",
                 f"with the netlist at every corner, {missing - len(bare)} unloaded input ports without "
                 f"parasitics, {len(bare)} other drivers, {len(partial)} in part"))
    for mode in MODES:
        rows.append(("sdc", f"{level}.{mode}.sdc", "OpenSTA", "with the netlist at every corner, no warnings"))

    print(f"hand-off views of {level} in {options.folder}")
    print(f"{'view':<8} {'file':<24} {'read by':<9} result")
    for view, file, tool, result in rows:
        print(f"{view:<8} {file:<24} {tool:<9} {result}")
    print()
    print("timing of the hand-off netlist, parasitics and constraints as read back (not sign-off)")
    print(f"{'corner':<7} {'mode':<6} {'setup_wns_ps':>12} {'hold_wns_ps':>12}")
    for corner, mode, setup, hold in timing:
        print(f"{corner:<7} {mode:<6} {setup:>12.2f} {hold:>12.2f}")

    estimates = 0
    for corner in CORNERS:
        with open(os.path.join(options.folder, f"{level}_{corner.lower()}.lib")) as channel:
            head = channel.readline()
        if head.startswith("/* Estimate"):
            print(f"note: {level}_{corner.lower()}.lib: {head.strip()[3:-3].strip()}")
            estimates += 1
    if estimates:
        print("note: the timing above rests on the same models, so it is an estimate too, and the "
              "parasitics cover this level's own nets alone")
    if bare or partial:
        raise CheckError(f"{level}.spef: {len(bare)} drivers without parasitics "
                         f"(first {', '.join(bare[:3])}), {len(partial)} in part")
    print(f"PASS read_views {level}: {len(rows)} views read back")
    return 0


try:
    status = main()
except CheckError as error:
    print(f"FAIL read_views: {error}")
    status = 1
except Exception as error:
    print(f"FAIL read_views: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
