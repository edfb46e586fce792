# ----------------------------------------------------------------------
# refill.py
# Start fill put back where its sites are free
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/eco/refill.py IN.odb FILLERS.list OUT.odb
# FILLERS.list holds name, master, x, y and orientation of each filler
# that the placement stage took out.

import bisect
import sys
from pathlib import Path

import odb

input_path, fillers_path, output_path = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, input_path)
block = database.getChip().getBlock()

# occupied spans by row origin
rows = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for row_y in range(box.yMin(), box.yMax(), 270):
        rows.setdefault(row_y, []).append((box.xMin(), box.xMax()))
for spans in rows.values():
    spans.sort()

height = None
restored = 0
skipped = 0
for line in Path(fillers_path).read_text().splitlines():
    name, master_name, x, y, orient = line.split()
    x, y = int(x), int(y)
    master = database.findMaster(master_name)
    if master is None:
        raise SystemExit(f"refill: no master {master_name}")
    height = master.getHeight()
    spans = rows.get(y, [])
    right = x + master.getWidth()
    index = bisect.bisect_left(spans, (right, right))
    blocked = any(low < right and high > x for low, high in spans[max(0, index - 8):index + 1])
    if blocked or block.findInst(name) is not None:
        skipped += 1
        continue
    filler = odb.dbInst.create(block, master, name)
    filler.setOrient(orient)
    filler.setLocation(x, y)
    filler.setPlacementStatus("PLACED")
    restored += 1

odb.write_db(database, output_path)
print(f"refill: {restored} start fillers back in place, {skipped} whose sites the patch or its repair took")
