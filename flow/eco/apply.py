# ----------------------------------------------------------------------
# apply.py
# Functional patch into the routed start database
# ----------------------------------------------------------------------

# Run as: openroad -python -exit flow/eco/apply.py START.odb NEW.v DIFF.json SYNC.list OUT.odb REPORT.json
# with LIBERTY holding the kit's Liberty files, space-separated.

import json
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, liberty_cells  # noqa: E402

start_path, netlist_path, diff_path, sync_path, output_path, report_path = sys.argv[1:7]

SCAN_CELL = "SDFHx1_ASAP7_75t_R"
FLOP_CELL = "DFFHQNx1_ASAP7_75t_R"

cells = liberty_cells(os.environ["LIBERTY"].split())
new = Netlist(netlist_path)
diff = json.loads(Path(diff_path).read_text())
sync_stages = {line.strip().split("/", 1)[-1] for line in Path(sync_path).read_text().splitlines() if line.strip()}

database = odb.dbDatabase.create()
odb.read_db(database, start_path)
block = database.getChip().getBlock()


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit(f"apply: no master {name}")
    return found


def escaped(name):
    """An instance name as the database keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    found = block.findInst(escaped(name))
    if found is None:
        raise SystemExit(f"apply: the start database holds no instance {name}")
    return found


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"apply: {inst.getName()} has no pin {pin}")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"eco_{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


# ---------------------------------------------------------------- start snapshot

start_names = {inst.getName() for inst in block.getInsts()}


def loaded(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        if net is None:
            continue
        if any(other.isInputSignal() for other in net.getITerms()) or net.getBTerms():
            return True
    return False


def has_signal_output(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())


unloaded_at_start = {inst.getName() for inst in block.getInsts() if has_signal_output(inst) and not loaded(inst)}

# ---------------------------------------------------------------- drivers in the new netlist

drivers = {}
for port_bit in new.port_bits("input"):
    drivers[port_bit] = ("port", port_bit)
for name, (cell_master, pins) in new.cells.items():
    cell = cells.get(cell_master)
    if cell is None:
        continue
    for pin in cell["outputs"]:
        for net in pins.get(pin, []):
            drivers[net] = ("cell", name, pin)
for name, (cell_master, pins) in new.cells.items():
    if cell_master in cells:
        continue
    for pin, bits in pins.items():
        for index, net in enumerate(reversed(bits)):
            if net not in drivers and not net.startswith("1'b"):
                width = len(bits)
                drivers[net] = ("box", name, f"{pin}[{index}]" if width > 1 else pin)

aliases = {name: name for name in diff["changed"]}
aliases.update(diff["renamed"])
cone = set(diff["cone"])
added = set(diff["added"])

# ---------------------------------------------------------------- new cells

created = {}
for name in diff["cone"]:
    cell_master, pins = new.cells[name]
    created[name] = odb.dbInst.create(block, master(cell_master), f"eco_{name.strip('_')}")
for name in diff["added"]:
    cell_master = FLOP_CELL if name in sync_stages else SCAN_CELL
    created[name] = odb.dbInst.create(block, master(cell_master), escaped(name))

eco_nets = {}
touched = set()


def database_net(net):
    """The start or patch net that carries a net of the new netlist."""
    if net in eco_nets:
        return eco_nets[net]
    source = drivers.get(net)
    if source is None:
        raise SystemExit(f"apply: nothing drives {net} in the new netlist")
    if source[0] == "port":
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"apply: no port {net} in the start database")
        result = bterm.getNet()
        # a port buffer takes every load of its port
        loads = [iterm for iterm in result.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getName().startswith("port_buffer_"):
            result = output_net(loads[0].getInst(), "Y")
    elif source[0] == "box":
        result = output_net(instance(source[1]), source[2])
    else:
        name, pin = source[1], source[2]
        if name in created:
            result = odb.dbNet.create(block, f"eco_{net.strip('_').replace('[', '_').replace(']', '')}")
            created[name].findITerm(pin).connect(result)
        elif name in aliases:
            result = output_net(instance(aliases[name]), pin)
        elif escaped(name) in start_names:
            result = output_net(instance(name), pin)
        else:
            raise SystemExit(f"apply: {name}, which drives {net}, is neither in the patch nor in the start")
    eco_nets[net] = result
    return result


# cone and new registers, inputs and outputs
for name, inst in created.items():
    cell_master, pins = new.cells[name]
    cell = cells[cell_master]
    for pin in cell["outputs"]:
        if pins.get(pin):
            database_net(pins[pin][0])
    for pin in cell["inputs"]:
        if pin in ("CLK", "SE", "SI") or not pins.get(pin):
            continue
        net = pins[pin][0]
        if net.startswith("1'b"):
            raise SystemExit(f"apply: {name}/{pin} is tied to a constant, which the netlist maps to tie cells")
        target = database_net(net)
        inst.findITerm(pin).connect(target)
        touched.add(target.getName())

# changed registers take their new next state
rewired = []
for name in diff["changed"]:
    cell_master, pins = new.cells[name]
    flop = instance(name)
    d_pin = flop.findITerm("D")
    touched.add(d_pin.getNet().getName())
    d_pin.disconnect()
    target = database_net(pins["D"][0])
    d_pin.connect(target)
    touched.add(target.getName())
    rewired.append(name)

# ---------------------------------------------------------------- dead start cells

removed = []
while True:
    dead = [inst for inst in block.getInsts()
            if inst.getName() in start_names and inst.getName() not in unloaded_at_start
            and not inst.getMaster().isBlock() and has_signal_output(inst) and not loaded(inst)]
    if not dead:
        break
    for inst in dead:
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst.destroy(inst)
        for net in nets:
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getITermCount() == 0 and net.getBTermCount() == 0:
                touched.discard(net.getName())
                odb.dbNet.destroy(net)
            else:
                touched.add(net.getName())

odb.write_db(database, output_path)

# The frozen table of the ECO's sign-off, from this query
names = sorted(name for name, _ in removed)
# Fill is not listed: the start's fill goes back where its sites stay
# free, and the frozen check matched no fill cell when it was (r021).
quoted = ",\n".join(f'  "{name}"' for name in names)
Path(output_path).with_name("frozen.toml").write_text(f"""# ----------------------------------------------------------------------
# lantana_eq_eco.frozen.toml
# Frozen start of the grant path ECO, written by flow/eco/apply.py
# ----------------------------------------------------------------------

# Generated: the ECO's patch stage writes this table from its own query
# of the start cells that the patch leaves without a load, and stops
# when the committed copy differs.

[frozen]
start  = "build/lantana_eq/final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "the {len(names)} start cells listed drive only logic that the patch replaced and are removed with it"
except = [
{quoted},
]
""")
Path(output_path).with_suffix(".touched").write_text("".join(name + "\n" for name in sorted(touched)))
report = {
    "cone_cells": len(diff["cone"]),
    "added_registers": sorted(added),
    "scan_registers": sorted(name for name in added if name not in sync_stages),
    "sync_registers": sorted(name for name in added if name in sync_stages),
    "rewired_registers": rewired,
    "removed": [name for name, _ in removed],
    "removed_masters": [cell_master for _, cell_master in removed],
    "created": {name: inst.getName() for name, inst in created.items()},
    "clocks": {created[name].getName(): new.cells[name][1]["CLK"][0] for name in added},
    "touched_nets": sorted(touched),
}
Path(report_path).write_text(json.dumps(report, indent=1) + "\n")
print(f"apply: {len(diff['cone'])} cone cells and {len(added)} registers added "
      f"({len(report['sync_registers'])} synchronizer stages), {len(rewired)} registers rewired, "
      f"{len(removed)} dead start cells removed")
