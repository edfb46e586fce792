# ----------------------------------------------------------------------
# picture.py
# Units file of the ECO's cells at the west end
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/eco/picture.py FINAL.odb START_CELLS PATCH.json PLACE.json OUT.units
# The units file goes to scripts/layout_picture.py (-rd units=...),
# framed on the spine's west end.

import json
import sys
from pathlib import Path

import odb

database_path, start_cells_path, patch_path, place_path, output_path = sys.argv[1:6]

MARGIN_UM = 6.0

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = database.getTech().getDbUnitsPerMicron()

start_cells = set(Path(start_cells_path).read_text().split())
patch = json.loads(Path(patch_path).read_text())
place = json.loads(Path(place_path).read_text())
registers = {patch["created"][name] for name in patch["added_registers"]}
leaves = {leaf["name"] for leaf in place["leaf_buffers"]}
rewired = {name.replace("[", "\\[").replace("]", "\\]") for name in patch["rewired_registers"]}

region = place["region_um"]
frame = (region[0] - MARGIN_UM, region[1] - MARGIN_UM, region[2] + MARGIN_UM, region[3] + MARGIN_UM)

units = [
    ("start cells",              "#c8c8c8"),
    ("start registers rewired",  "#1f77b4"),
    ("new registers",            "#d62728"),
    ("copied logic",             "#ff7f0e"),
    ("new clock leaves",         "#000000"),
    ("repair buffers",           "#2ca02c"),
    ("SRAM",                     "#8c564b"),
]


def label_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    if master.isBlock():
        return "SRAM" if master.getName() != "eq_lane" else None
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return None
    if name in leaves:
        return "new clock leaves"
    if name in registers:
        return "new registers"
    if name in rewired:
        return "start registers rewired"
    if name.startswith("eco_"):
        return "copied logic"
    if name in start_cells:
        return "start cells"
    return "repair buffers"


boxes = []
counts = {}
for inst in block.getInsts():
    label = label_of(inst)
    if label is None:
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if x1 < frame[0] or x0 > frame[2] or y1 < frame[1] or y0 > frame[3]:
        continue
    boxes.append((label, max(x0, frame[0]), max(y0, frame[1]), min(x1, frame[2]), min(y1, frame[3])))
    counts[label] = counts.get(label, 0) + 1

with open(output_path, "w") as out:
    out.write("die\t%.3f\t%.3f\t%.3f\t%.3f\n" % frame)
    for label, colour in units:
        if counts.get(label):
            out.write(f"unit\t{label}\t{colour}\n")
    for label, x0, y0, x1, y1 in boxes:
        out.write(f"box\t{label}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
print("picture: " + ", ".join(f"{label} {counts.get(label, 0)}" for label, _ in units))
