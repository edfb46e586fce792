#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py
# Supply source points of the top under its bump pads
# ----------------------------------------------------------------------

# Run as: openroad -no_init -python -exit scripts/bump_sources.py
#   with BUMP_DB=X.odb, and BUMP_WRITE=1 to rewrite the block in
#   signoff/lantana_eq.toml (or BUMP_CONFIG), or without it to compare
#   with that block.
#
# Each rail enters through 16 um bump pads on a 50 um grid: VDD pads
# centred at (25 + 50i, 25 + 50j) um and VSS pads at (50 + 50i,
# 50 + 50j) um, every pad wholly inside the die. Every M9 strap of the
# rail whose centre line runs under a pad is fed at the pad's centre
# line and 6 um to either side. The straps are read from the layout.

import os
import sys

import odb

CONFIG = os.environ.get("BUMP_CONFIG", "signoff/lantana_eq.toml")
BEGIN = "sources.VDD = ["
END_MARK = "]\n"
PAD_UM = 16.0
PITCH_UM = 50.0
OFFSETS_UM = (-6.0, 0.0, 6.0)
ORIGINS = {"VDD": 25.0, "VSS": 50.0}


def fail(message):
    print(f"FAIL bump_sources: {message}")
    sys.exit(1)


def straps(block, net_name, dbu):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    centres = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            if box.getDY() <= box.getDX():
                continue
            centres.add(round((box.xMin() + box.xMax()) / 2 / dbu, 3))
    if not centres:
        fail(f"net {net_name} has no upright M9 strap")
    return sorted(centres)


def points(block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    found = {}
    for net_name, origin in ORIGINS.items():
        xs = straps(block, net_name, dbu)
        rows = []
        x = origin
        while x + PAD_UM / 2 <= width:
            under = [s for s in xs if abs(s - x) < PAD_UM / 2]
            y = origin
            while y + PAD_UM / 2 <= height:
                for strap in under:
                    for offset in OFFSETS_UM:
                        rows.append((strap, y + offset))
                y += PITCH_UM
            x += PITCH_UM
        if not rows:
            fail(f"no {net_name} pad stands over an M9 strap")
        found[net_name] = rows
    return found


def block_text(found):
    lines = []
    for net_name in ("VDD", "VSS"):
        lines.append(f"sources.{net_name} = [")
        cells = [f'["M9", {x:7.3f}, {y:6.1f}]' for x, y in found[net_name]]
        for start in range(0, len(cells), 4):
            lines.append("  " + ", ".join(cells[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    database = os.environ.get("BUMP_DB", "")
    if not os.path.isfile(database):
        fail(f"missing database '{database}'")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    text = block_text(points(block, dbu))

    with open(CONFIG) as channel:
        config = channel.read()
    start = config.find(BEGIN)
    if start < 0:
        fail(f"{CONFIG} has no line '{BEGIN}'")
    end = config.find(END_MARK, config.find("sources.VSS = [", start))
    if end < 0:
        fail(f"{CONFIG}: the VSS block has no end")
    end += len(END_MARK)
    if os.environ.get("BUMP_WRITE") == "1":
        with open(CONFIG, "w") as channel:
            channel.write(config[:start] + text + config[end:])
        print(f"bump_sources: {CONFIG} rewritten from {database}")
    elif config[start:end] != text:
        fail(f"the sources in {CONFIG} differ from the straps in {database}")
    else:
        count = text.count('["M9"')
        print(f"PASS bump_sources: {count} source points in {CONFIG} match {database}")


main()
