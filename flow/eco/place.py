# ----------------------------------------------------------------------
# place.py
# Patch cells to the spine's west end, leaves and chains
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/eco/place.py PATCHED.odb APPLY.json CHAINS.rpt OUT.odb PLACE.json OUT_CHAINS.rpt

import json
import math
import sys
from pathlib import Path

import odb

patched_path, apply_path, chains_path, output_path, place_path, chains_output = sys.argv[1:7]

LEAF_FANOUT = 8
BIN_UM = 4.32
TARGET_DENSITY = 0.45
SRAM_HALO_UM = 2.0
NET_PIN_LIMIT = 40
ROUNDS = 40

database = odb.dbDatabase.create()
odb.read_db(database, patched_path)
block = database.getChip().getBlock()
dbu = database.getTech().getDbUnitsPerMicron()
applied = json.loads(Path(apply_path).read_text())

new_names = set(applied["created"].values())
new_insts = [block.findInst(name) for name in sorted(new_names)]
if any(inst is None for inst in new_insts):
    raise SystemExit("place: a patch cell is missing from the database")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ---------------------------------------------------------------- region

# The spine runs between the two rows of lanes. The patch goes west of
# the second SRAM column, where the grant FIFO sits.
die = block.getDieArea()
core = block.getCoreArea()
middle = (die.yMin() + die.yMax()) / 2
lanes = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "eq_lane"]
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != "eq_lane"]
south_top = max(inst.getBBox().yMax() for inst in lanes if inst.getBBox().yMax() < middle)
north_bottom = min(inst.getBBox().yMin() for inst in lanes if inst.getBBox().yMin() > middle)
sram_wests = sorted({inst.getBBox().xMin() for inst in srams})
region = (core.xMin(), south_top, sram_wests[1] - int(SRAM_HALO_UM * dbu), north_bottom)
print("place: region %.2f %.2f %.2f %.2f um" % tuple(value / dbu for value in region))


def inside(box):
    return box.xMin() >= region[0] and box.xMax() <= region[2] and box.yMin() >= region[1] and box.yMax() <= region[3]


# ---------------------------------------------------------------- free sites

# Fill comes out everywhere, as before the start's own repair rounds, so
# that repair buffers find sites. The finish puts every start filler
# back where its sites are still free.
removed_fillers = []
for inst in list(block.getInsts()):
    if inst.getMaster().getType() == "CORE_SPACER":
        removed_fillers.append((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient()))
        odb.dbInst.destroy(inst)

# ---------------------------------------------------------------- clock leaves


def clock_root(net):
    """The input port that a clock net comes from, through the tree."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        following = None
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A"):
                following = iterm.getNet()
                break
        net = following
    return None


leaves = {}
for net in block.getNets():
    driver = net.getFirstOutput()
    if driver is None:
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"
             and iterm.getInst().getName() not in new_names and not iterm.getInst().getMaster().isBlock()]
    if not sinks or not driver.getInst().getMaster().getName().startswith("BUF"):
        continue
    root = clock_root(net)
    if root is None:
        continue
    leaves.setdefault(root, []).append((net, driver.getInst(), len(sinks)))

# ---------------------------------------------------------------- positions

fixed = {}


def pin_point(iterm):
    inst = iterm.getInst()
    if inst.getName() in new_names:
        return None
    return centre(inst.getBBox())


position = {inst.getName(): ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2) for inst in new_insts}


def clamp(point):
    x = min(max(point[0], region[0] + dbu), region[2] - dbu)
    y = min(max(point[1], region[1] + dbu), region[3] - dbu)
    return (x, y)


neighbours = {}
for inst in new_insts:
    links = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        if net.getITermCount() + net.getBTermCount() > NET_PIN_LIMIT:
            continue
        for other in net.getITerms():
            if other.getInst().getName() != inst.getName():
                links.append(("inst", other.getInst().getName()) if other.getInst().getName() in new_names
                             else ("point", pin_point(other)))
        for bterm in net.getBTerms():
            links.append(("point", centre(bterm.getBBox())))
    neighbours[inst.getName()] = links

for _ in range(ROUNDS):
    moved = {}
    for name, links in neighbours.items():
        if not links:
            moved[name] = position[name]
            continue
        xs = [position[value][0] if kind == "inst" else value[0] for kind, value in links]
        ys = [position[value][1] if kind == "inst" else value[1] for kind, value in links]
        moved[name] = clamp((sum(xs) / len(xs), sum(ys) / len(ys)))
    position = moved

# ---------------------------------------------------------------- spreading

# Pulled to their pins, the patch cells piled up round the FIFO and the
# dispatcher at up to full rows in 5 um bins, and the first routing trial
# left 29,278 violations after its first pass (11,490 at 55%). Each cell
# goes instead to the nearest bin whose cells stay under the target
# density.
bin_size = int(BIN_UM * dbu)
columns = (region[2] - region[0]) // bin_size
rows_of_bins = (region[3] - region[1]) // bin_size
free = {}
for column in range(columns):
    for row in range(rows_of_bins):
        free[(column, row)] = TARGET_DENSITY * bin_size * bin_size
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    box = inst.getBBox()
    for column in range(max(0, (box.xMin() - region[0]) // bin_size), min(columns, (box.xMax() - region[0]) // bin_size + 1)):
        for row in range(max(0, (box.yMin() - region[1]) // bin_size), min(rows_of_bins, (box.yMax() - region[1]) // bin_size + 1)):
            x0 = max(box.xMin(), region[0] + column * bin_size)
            x1 = min(box.xMax(), region[0] + (column + 1) * bin_size)
            y0 = max(box.yMin(), region[1] + row * bin_size)
            y1 = min(box.yMax(), region[1] + (row + 1) * bin_size)
            if x1 > x0 and y1 > y0:
                weight = 1.0 / TARGET_DENSITY if inst.getMaster().isBlock() else 1.0
                free[(column, row)] -= (x1 - x0) * (y1 - y0) * weight


# Bins that hold a start clock buffer take no patch cells. In r020 the
# patch routing's violations stood round the eq_clk column 0 tap at x 60
# um, whose trunk wires keep double spacing.
for inst in block.getInsts():
    if inst.getName() in new_names or inst.getMaster().isBlock():
        continue
    output = inst.getFirstOutput()
    if output is None or output.getNet() is None:
        continue
    net = output.getNet()
    if net.getSigType() != "CLOCK" and net.getNonDefaultRule() is None:
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    column = (x - region[0]) // bin_size
    row = (y - region[1]) // bin_size
    for key in [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
        if key in free and (key == (column, row) or net.getNonDefaultRule() is not None):
            free[key] = 0.0


def bin_of(point):
    return (min(columns - 1, max(0, int((point[0] - region[0]) // bin_size))),
            min(rows_of_bins - 1, max(0, int((point[1] - region[1]) // bin_size))))


filled = {}
for inst in sorted(new_insts, key=lambda inst: inst.getName()):
    name = inst.getName()
    area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
    home = bin_of(position[name])
    chosen = None
    for reach in range(max(columns, rows_of_bins)):
        ring = [(home[0] + dx, home[1] + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                if max(abs(dx), abs(dy)) == reach and (home[0] + dx, home[1] + dy) in free]
        ring = [key for key in ring if free[key] >= area]
        if ring:
            chosen = min(ring, key=lambda key: math.dist(key, home))
            break
    if chosen is None:
        raise SystemExit(f"place: no room in the region for {name}")
    free[chosen] -= area
    count = filled.get(chosen, 0)
    filled[chosen] = count + 1
    # cells of one bin are laid out on a small grid inside it
    step = bin_size / 6
    x = region[0] + chosen[0] * bin_size + step / 2 + (count % 6) * step
    y = region[1] + chosen[1] * bin_size + step / 2 + (count // 6 % 6) * step
    position[name] = clamp((x, y))

# ---------------------------------------------------------------- leaves of their own

leaf_buffers = []
clocks = applied["clocks"]
by_clock = {}
for name, net in clocks.items():
    by_clock.setdefault(net, []).append(name)
for clock, flops in sorted(by_clock.items()):
    candidates = leaves.get(clock)
    if not candidates:
        raise SystemExit(f"place: no leaf buffer of {clock} in the start database")
    flops = sorted(flops, key=lambda name: (position[name][1] // (5.4 * dbu), position[name][0]))
    groups = math.ceil(len(flops) / LEAF_FANOUT)
    for index in range(groups):
        group = flops[index * len(flops) // groups:(index + 1) * len(flops) // groups]
        x = sum(position[name][0] for name in group) / len(group)
        y = sum(position[name][1] for name in group) / len(group)
        reference = min(candidates, key=lambda leaf: math.dist(centre(leaf[1].getBBox()), (x, y)))
        net, buffer, _ = reference
        parent = buffer.findITerm("A").getNet()
        leaf_name = f"eco_leaf_{clock}_{index}"
        leaf = odb.dbInst.create(block, buffer.getMaster(), leaf_name)
        leaf.findITerm("A").connect(parent)
        leaf_net = odb.dbNet.create(block, f"eco_clknet_{clock}_{index}")
        leaf_net.setSigType("CLOCK")
        leaf.findITerm("Y").connect(leaf_net)
        for name in group:
            block.findInst(name).findITerm("CLK").connect(leaf_net)
        position[leaf_name] = clamp((x, y))
        new_names.add(leaf_name)
        leaf_buffers.append({"name": leaf_name, "clock": clock, "sinks": len(group), "reference": buffer.getName(),
                             "reference_net": net.getName(), "parent": parent.getName()})

# ---------------------------------------------------------------- chains

scan_master = "SDFHx1_ASAP7_75t_R"


def through_buffers(net):
    """The chain cell that drives a net, past hold and port buffers."""
    while True:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
            continue
        return inst


def cell_clock(inst):
    return clock_root(inst.findITerm("CLK").getNet())


chains = []
index = 0
while block.findBTerm(f"scan_out[{index}]") is not None:
    cells = []
    inst = through_buffers(block.findBTerm(f"scan_out[{index}]").getNet())
    while inst is not None and not inst.getMaster().isBlock():
        cells.append(inst)
        pin = "SI" if inst.getMaster().getName().startswith("SDF") else "D"
        net = inst.findITerm(pin).getNet()
        inst = through_buffers(net) if net is not None else None
    chains.append(list(reversed(cells)))
    index += 1


def run_ends(chain):
    """The last flop of each clock's run in a chain."""
    ends = {}
    for position_in_chain, inst in enumerate(chain):
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        following = chain[position_in_chain + 1] if position_in_chain + 1 < len(chain) else None
        clock = cell_clock(inst)
        if following is None or not following.getMaster().getName().startswith("SDF") or cell_clock(following) != clock:
            ends[clock] = inst
    return ends


stitched = []
for clock, flops in sorted(by_clock.items()):
    flops = [name for name in flops if block.findInst(name).getMaster().getName() == scan_master]
    if not flops:
        continue
    x = sum(position[name][0] for name in flops) / len(flops)
    y = sum(position[name][1] for name in flops) / len(flops)
    options = []
    for chain_index, chain in enumerate(chains):
        last = run_ends(chain).get(clock)
        if last is not None:
            options.append((math.dist(centre(last.getBBox()), (x, y)), chain_index, last))
    if not options:
        raise SystemExit(f"place: no chain has a run of {clock}")
    _, chain_index, last = min(options)
    feed = last.findITerm("SI")
    source = feed.getNet()
    start_point = centre(through_buffers(source).getBBox())
    order = []
    remaining = list(flops)
    point = start_point
    while remaining:
        nearest = min(remaining, key=lambda name: math.dist(position[name], point))
        order.append(nearest)
        remaining.remove(nearest)
        point = position[nearest]
    # The new flops take scan_en from a buffer of their own beside the
    # last cell's enable buffer. Joined to that buffer's 43-pin net, they
    # made every flop on it find new pin access, and routing stopped on
    # one of them (DRT-1231) in the second trial.
    scan_enable = last.findITerm("SE").getNet()
    enable_driver = scan_enable.getFirstOutput()
    if enable_driver is not None and enable_driver.getInst().getMaster().getName().startswith("BUF"):
        enable_buffer = enable_driver.getInst()
        enable_name = f"eco_scan_enable_{clock}"
        branch = odb.dbInst.create(block, enable_buffer.getMaster(), enable_name)
        branch.findITerm("A").connect(enable_buffer.findITerm("A").getNet())
        scan_enable = odb.dbNet.create(block, f"eco_scan_enable_net_{clock}")
        branch.findITerm("Y").connect(scan_enable)
        position[enable_name] = clamp((sum(position[name][0] for name in order) / len(order),
                                       sum(position[name][1] for name in order) / len(order)))
        new_names.add(enable_name)
    for name in order:
        flop = block.findInst(name)
        flop.findITerm("SI").connect(source)
        flop.findITerm("SE").connect(scan_enable)
        source = flop.findITerm("QN").getNet()
    feed.disconnect()
    feed.connect(source)
    stitched.append({"clock": clock, "chain": chain_index, "flops": len(order), "ahead_of": last.getName(),
                     "order": order})

# ---------------------------------------------------------------- chain report

lines = Path(chains_path).read_text().splitlines()
rewritten = [lines[0]]
for line in lines[1:]:
    fields = line.split()
    for entry in stitched:
        if len(fields) == 5 and fields[0] == str(entry["chain"]) and fields[1] == entry["clock"]:
            fields[3] = str(int(fields[3]) + entry["flops"])
            line = "%-6s %-8s %-10s %8s %8s" % tuple(fields)
    rewritten.append(line)
Path(chains_output).write_text("\n".join(rewritten) + "\n")

# ---------------------------------------------------------------- write

for name in sorted(new_names):
    inst = block.findInst(name)
    x, y = position[name]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
odb.write_db(database, output_path)
Path(output_path).with_suffix(".fillers").write_text("".join(" ".join(map(str, filler)) + "\n" for filler in removed_fillers))
Path(output_path).with_suffix(".start_cells").write_text(
    "".join(inst.getName() + "\n" for inst in block.getInsts() if inst.getName() not in new_names))
Path(output_path).with_suffix(".patch_cells").write_text("".join(name + "\n" for name in sorted(new_names)))
Path(place_path).write_text(json.dumps({
    "region_um": [value / dbu for value in region],
    "fillers_taken_out": len(removed_fillers),
    "leaf_buffers": leaf_buffers,
    "stitched": stitched,
    "new_cells": sorted(new_names),
}, indent=1) + "\n")
print(f"place: {len(new_names)} cells placed near their pins in the region, {len(removed_fillers)} fillers "
      f"taken out for the repair rounds, {len(leaf_buffers)} leaf buffers, "
      + ", ".join(f"{entry['flops']} {entry['clock']} flops ahead of chain {entry['chain']}'s last" for entry in stitched))
