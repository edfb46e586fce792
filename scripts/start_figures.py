# ----------------------------------------------------------------------
# start_figures.py
# Routed top figures against release 1.1's record
# ----------------------------------------------------------------------

# Run as: openroad -no_init -python -exit scripts/start_figures.py write DB FIGURES RUN
#         openroad -no_init -python -exit scripts/start_figures.py compare DB FIGURES COMMIT
#
# write puts the database's figures in FIGURES, naming RUN as the run
# that built it. compare measures the database again and holds it to
# FIGURES and to the sign-off figures that runs/signoff.csv held at
# COMMIT.

import hashlib
import os
import re
import subprocess
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

import odb
from openroad import Design, Tech

SCRIPT = "scripts/start_figures.py"
FIRST_LINE = re.compile(r"^# written by scripts/start_figures\.py from (\S+)'s (\S+)$")
HEADER = "figure,value"
SIGNOFF_HEADER = "name,figure,value"
FIGURE_NAME = re.compile(r"^[A-Za-z0-9_]+$")

# The figures of runs/signoff.csv that the database alone gives. Each is
# measured here exactly as sign-off counts it: cell area over the
# instances whose master is no block and has a signal pin (fill and tap
# cells aside), die and core area from the outline, and wire length as
# the centre lines of the routed paths, summed as sign-off sums the
# paths of its routing DEF. The start figures file holds them to the
# database unit and is compared exactly, like every other figure in it.
# signoff.csv keeps six significant digits, so there each figure is held
# to half a unit of its sixth digit (0.005 um2 of 5019.92 um2 of cells).
SIGNOFF_FIGURES = ("cell_area_um2", "die_area_um2", "core_area_um2", "wire_length_um")
SIGNIFICANT_DIGITS = 6


class CheckError(Exception):
    pass


def scaled(value, unit):
    return Decimal(value) / Decimal(unit)


def box_um(rect, dbu):
    corners = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    return " ".join(str(scaled(corner, dbu)) for corner in corners)


def digest(lines):
    hash_ = hashlib.sha256()
    for line in sorted(lines):
        hash_.update(line.encode())
        hash_.update(b"\n")
    return hash_.hexdigest()


# Routed length per layer and via count, from the wires' path points.
def route_lengths(block):
    decoder_type = odb.dbWireDecoder
    starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    lengths = Counter()
    vias = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in starts:
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()
                if last is not None:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = (point[0], point[1])
            elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getVia() if opcode == decoder_type.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer()
                layer = via.getTopLayer().getName() if bottom.getName() == layer else bottom.getName()
                vias += 1
    return lengths, vias


def measure(database):
    if not os.path.isfile(database):
        raise CheckError(f"missing database {database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{database} holds no design")
    dbu = block.getDbUnitsPerMicron()
    figures = {}

    # instances and cell area
    classes = Counter()
    areas = {}
    placement = []
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        classes[master.getType().lower()] += 1
        name = master.getName()
        if name not in areas:
            signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
            counted = signals and not master.isBlock()
            areas[name] = master.getWidth() * master.getHeight() if counted else 0
        cell_area += areas[name]
        x, y = inst.getLocation()
        placement.append(f"{inst.getName()} {name} {x} {y} {inst.getOrient()}")
    figures["instances"] = len(placement)
    for kind in sorted(classes):
        figures[f"instances_{kind}"] = classes[kind]
    figures["nets"] = len(block.getNets())
    figures["cell_area_um2"] = scaled(cell_area, dbu * dbu)

    # outline
    die = block.getDieArea()
    core = block.getCoreArea()
    figures["die_area_um2"] = scaled(die.dx() * die.dy(), dbu * dbu)
    figures["core_area_um2"] = scaled(core.dx() * core.dy(), dbu * dbu)
    figures["die_box_um"] = box_um(die, dbu)
    figures["core_box_um"] = box_um(core, dbu)

    # routing
    lengths, vias = route_lengths(block)
    figures["wire_length_um"] = scaled(sum(lengths.values()), dbu)
    for layer in block.getDb().getTech().getLayers():
        if layer.getType() == "ROUTING":
            figures[f"wire_length_{layer.getName()}_um"] = scaled(lengths[layer.getName()], dbu)
    figures["vias"] = vias

    # supply shapes
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        raise CheckError(f"{database} has no supply net")
    for net in sorted(supplies, key=lambda net: net.getName()):
        shapes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes.append(f"via {via.getName()} {x} {y}")
                else:
                    shapes.append(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
        figures[f"supply_{net.getName()}_shapes"] = len(shapes)
        figures[f"supply_{net.getName()}_sha256"] = digest(shapes)

    figures["placement_sha256"] = digest(placement)
    return block.getName(), {name: str(value) for name, value in figures.items()}


def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing figures file {path}")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not FIRST_LINE.match(lines[0]):
        raise CheckError(f"{path} line 1 does not name the script and run that wrote it")
    run = FIRST_LINE.match(lines[0]).group(1)
    if len(lines) < 2 or lines[1] != HEADER:
        raise CheckError(f"{path} line 2 is not '{HEADER}'")
    figures = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split(",")
        if len(fields) != 2 or not FIGURE_NAME.match(fields[0]) or not fields[1]:
            raise CheckError(f"{path} line {number} cannot be parsed: '{line}'")
        if fields[0] in figures:
            raise CheckError(f"{path} line {number} repeats {fields[0]}")
        figures[fields[0]] = fields[1]
    if not figures:
        raise CheckError(f"{path} holds no figures")
    return run, figures


def read_signoff(commit, level):
    source = f"{commit}:runs/signoff.csv"
    result = subprocess.run(["git", "show", source], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git show {source} failed: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if not lines or lines[0] != SIGNOFF_HEADER:
        raise CheckError(f"{source} line 1 is not '{SIGNOFF_HEADER}'")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 3 or not all(fields):
            raise CheckError(f"{source} line {number} cannot be parsed: '{line}'")
        try:
            value = Decimal(fields[2])
        except InvalidOperation:
            raise CheckError(f"{source} line {number} has no number: '{line}'")
        if fields[0] != level:
            continue
        if fields[1] in figures:
            raise CheckError(f"{source} line {number} repeats {level} {fields[1]}")
        figures[fields[1]] = value
    missing = [name for name in SIGNOFF_FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{source} has no {level} row for {', '.join(missing)}")
    return source, figures


def write(database, path, run):
    level, figures = measure(database)
    source = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(database))), os.path.basename(database))
    with open(path, "w") as out:
        out.write(f"# written by {SCRIPT} from {run}'s {source}\n")
        out.write(HEADER + "\n")
        for name, value in figures.items():
            out.write(f"{name},{value}\n")
    print(f"{level}: {len(figures)} figures of {database} written to {path}")
    return 0


def compare(database, path, commit):
    run, recorded = read_figures(path)
    level, measured = measure(database)
    signoff_source, signoff = read_signoff(commit, level)

    differences = []
    width = max(len(name) for name in list(recorded) + list(measured))
    print(f"{'figure':<{width}}  {run:>24}  {'measured':>24}")
    for name in list(recorded) + [name for name in measured if name not in recorded]:
        before = recorded.get(name, "missing")
        after = measured.get(name, "missing")
        verdict = "" if before == after else "  differs"
        if verdict:
            differences.append(name)
        if name.endswith("sha256"):
            before, after = before[:16], after[:16]
        print(f"{name:<{width}}  {before:>24}  {after:>24}{verdict}")

    print(f"\n{'sign-off figure':<{width}}  {commit:>24}  {'measured':>24}  tolerance")
    for name in SIGNOFF_FIGURES:
        value = Decimal(measured[name])
        target = signoff[name]
        tolerance = Decimal(5) * Decimal(10) ** (target.adjusted() - SIGNIFICANT_DIGITS) if target else Decimal(0)
        verdict = "" if abs(value - target) <= tolerance else "  differs"
        if verdict:
            differences.append(f"{name} in {signoff_source}")
        print(f"{name:<{width}}  {str(target):>24}  {str(value):>24}  {tolerance}{verdict}")

    total = len(set(recorded) | set(measured)) + len(SIGNOFF_FIGURES)
    if differences:
        print(f"FAIL start_figures: {len(differences)} of {total} figures of {database} differ "
              f"from release 1.1 ({', '.join(differences)})")
        return 1
    print(f"PASS start_figures: {database} matches {run}'s {total} figures of release 1.1")
    return 0


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 4 or arguments[0] not in ("write", "compare"):
        raise CheckError("usage: start_figures.py write DB FIGURES RUN | compare DB FIGURES COMMIT")
    action, database, path, name = arguments
    if action == "write":
        return write(database, path, name)
    return compare(database, path, name)


try:
    status = main()
except CheckError as error:
    print(f"FAIL start_figures: {error}")
    status = 1
except Exception as error:
    print(f"FAIL start_figures: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
