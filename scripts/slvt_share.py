# ----------------------------------------------------------------------
# slvt_share.py
# SLVT cells as a share of all cells
# ----------------------------------------------------------------------

# Run as: openroad -no_init -python -exit scripts/slvt_share.py LEVEL DB [LEVEL DB ...]

import os
import sys

from openroad import Design, Tech

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


# Cells and SLVT cells of one database, macros and physical cells aside.
def count_cells(database):
    if not os.path.isfile(database):
        raise CheckError(f"missing database {database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{database} holds no design")
    cells = 0
    slvt = 0
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks[name] = blocks.get(name, 0) + 1
            continue
        if name.startswith(PHYSICAL):
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise CheckError(f"{database} holds no standard cells")
    return cells, slvt, blocks


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2:
        raise CheckError("usage: slvt_share.py LEVEL DB [LEVEL DB ...]")
    levels = {}
    for level, database in zip(arguments[0::2], arguments[1::2]):
        levels[level] = count_cells(database)

    rows = [(level, cells, slvt) for level, (cells, slvt, _) in levels.items()]

    # A level that holds other levels as blocks also gets a flat figure.
    for level, (cells, slvt, blocks) in levels.items():
        inner = [(name, copies) for name, copies in blocks.items() if name in levels]
        if inner:
            flat_cells = cells + sum(levels[name][0] * copies for name, copies in inner)
            flat_slvt = slvt + sum(levels[name][1] * copies for name, copies in inner)
            rows.append((f"{level} flat", flat_cells, flat_slvt))

    print(f"{'level':<18} {'cells':>8} {'slvt':>7} {'share_pct':>9}")
    failures = []
    for level, cells, slvt in rows:
        share = 100.0 * slvt / cells
        print(f"{level:<18} {cells:>8} {slvt:>7} {share:>9.2f}")
        if share > LIMIT_PCT:
            failures.append(f"{level} {share:.2f}%")

    if failures:
        print(f"FAIL slvt_share: {', '.join(failures)}, limit {LIMIT_PCT}%")
        return 1
    print(f"PASS slvt_share: every level at most {LIMIT_PCT}% SLVT")
    return 0


try:
    status = main()
except CheckError as error:
    print(f"FAIL slvt_share: {error}")
    status = 1
except Exception as error:
    print(f"FAIL slvt_share: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
