# ----------------------------------------------------------------------
# check_floorplan.py
# Placed database against the floorplan and scan settings
# ----------------------------------------------------------------------

# Run as: openroad -no_init -python -exit flow/check_floorplan.py BLOCK DB SETTINGS

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

TAP_MASTERS = ("TAPCELL", "FILLER", "DECAP")


class Checker:
    def __init__(self, block_name, database, settings):
        self.block_name = block_name
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(database)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.tcl("source flow/lib/kit.tcl")
        self.tcl("source flow/lib/frame.tcl")
        self.tcl(f"source {settings}")
        self.results = []

    # ------------------------------------------------------------ settings

    def tcl(self, command):
        return self.design.evalTclString(command)

    def tcl_list(self, expression):
        count = int(self.tcl(f"llength {expression}"))
        return [self.tcl(f"lindex {expression} {index}") for index in range(count)]

    def setting(self, name):
        return self.tcl(f"set {name}")

    def has_setting(self, name):
        return self.tcl(f"info exists {name}") == "1"

    # ------------------------------------------------------------ results

    def record(self, item, passed, detail):
        self.results.append((item, passed, detail))

    def um(self, value):
        return value / self.dbu

    # ------------------------------------------------------------ ports

    def ordered_ports(self, entries):
        names = [bterm.getName() for bterm in self.block.getBTerms()]
        found = []
        for entry in entries:
            words = self.tcl_list("{" + entry + "}")
            if len(words) == 3:
                bus, first, last = words
                found += [f"{bus}[{bit}]" for bit in range(int(first), int(last) + 1)]
                continue
            matches = [name for name in names if fnmatch.fnmatchcase(name, entry)]
            found += sorted(matches, key=bit_key)
        return found

    def pin_centre(self, bterm):
        box = bterm.getBBox()
        return self.um((box.xMin() + box.xMax()) / 2), self.um((box.yMin() + box.yMax()) / 2)

    def check_pins(self):
        die = self.block.getDieArea()
        edges = {
            "north": lambda x, y: abs(y - self.um(die.yMax())) < 0.5,
            "south": lambda x, y: abs(y - self.um(die.yMin())) < 0.5,
            "east": lambda x, y: abs(x - self.um(die.xMax())) < 0.5,
            "west": lambda x, y: abs(x - self.um(die.xMin())) < 0.5,
        }
        groups = self.tcl_list("[dict keys $pin_groups]")
        expected = {}
        for group in groups:
            entries = self.tcl_list(f"[dict get $pin_groups {group}]")
            side = {"outer": "north", "inner": "south", "southwest": "west"}.get(group, group)
            expected[group] = (side, self.ordered_ports(entries))

        if self.has_setting("north_ports"):
            for port in self.tcl_list("$north_ports") + self.tcl_list("$south_ports"):
                side = "north" if port in self.tcl_list("$north_ports") else "south"
                names = [bterm.getName() for bterm in self.block.getBTerms()
                         if re.match(rf"^(smp{port}_|phs{port}_|adc_clk{port}$|adc_rst{port}_n$)",
                                     bterm.getName())]
                expected[f"port {port}"] = (side, names)

        for group, (side, names) in sorted(expected.items()):
            missing = [name for name in names if self.block.findBTerm(name) is None]
            if missing:
                self.record(f"pins/{group}", False, f"no such port {missing[0]}")
                continue
            off_side = []
            along = []
            for name in names:
                x, y = self.pin_centre(self.block.findBTerm(name))
                if not edges[side](x, y):
                    off_side.append(name)
                along.append(x if side in ("north", "south") else y)
            ordered = group.startswith("port") or all(
                later > earlier for earlier, later in zip(along, along[1:]))
            passed = bool(names) and not off_side and ordered
            detail = f"{len(names)} ports on the {side} edge"
            if off_side:
                detail = f"{len(off_side)} of {len(names)} off the {side} edge, first {off_side[0]}"
            elif not ordered:
                detail = f"{len(names)} ports on the {side} edge, out of order"
            self.record(f"pins/{group}", passed, detail)

        placed = set()
        for side, names in expected.values():
            placed.update(names)
        strays = [bterm.getName() for bterm in self.block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
        self.record("pins/all", not strays,
                    "every signal port has its edge" if not strays else f"{len(strays)} ports in no group, first {strays[0]}")

    # ------------------------------------------------------------ layers

    def check_layers(self):
        top_layer = self.tcl_list("$routing_layers")[-1]
        top_number = int(top_layer[1:])
        high = []
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    number = int(layer[1:]) if re.match(r"^M\d$", layer) else 99
                    if bterm.getSigType() in ("POWER", "GROUND"):
                        if self.block_name == "eq_lane" and layer != top_layer:
                            high.append(f"{bterm.getName()} on {layer}")
                    elif number > top_number:
                        high.append(f"{bterm.getName()} on {layer}")
        self.record("layers/pins", not high,
                    f"signal pins on {top_layer} or below" if not high else f"{len(high)} pins too high, first {high[0]}")

        supply_layers = set()
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
        if self.block_name == "eq_lane":
            high = sorted(layer for layer in supply_layers if int(layer[1:]) > top_number)
            self.record("layers/grid", not high and bool(supply_layers),
                        f"supply wires on {' '.join(sorted(supply_layers))}")
        else:
            passed = "M7" not in supply_layers and {"M8", "M9"} <= supply_layers
            self.record("layers/grid", passed, f"supply wires on {' '.join(sorted(supply_layers))}")

    # ------------------------------------------------------------ macros and halos

    def check_macros(self):
        orientations = {}
        for master in self.tcl_list("[dict keys $macro_orientations]"):
            orientations[master] = self.tcl_list(f"[dict get $macro_orientations {master}]")
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        if not macros:
            self.record("macros", True, "no macros in this block")
            return

        wrong = []
        for inst in macros:
            allowed = orientations.get(inst.getMaster().getName(), [])
            if inst.getOrient() not in allowed:
                wrong.append(f"{plain(inst)} {inst.getOrient()}")
        self.record("macros/orientation", not wrong,
                    f"{len(macros)} macros in allowed orientations" if not wrong else f"{wrong[0]} not in the allowed set")

        if self.has_setting("north_ports"):
            north = self.tcl_list("$north_ports")
            bad = []
            for inst in macros:
                if inst.getMaster().getName() != "eq_lane":
                    continue
                port = re.search(r"(\d+)", plain(inst)).group(1)
                want = "R0" if port in north else "MX"
                if inst.getOrient() != want:
                    bad.append(f"{plain(inst)} {inst.getOrient()} for {want}")
            self.record("macros/lane_rows", not bad,
                        "north lanes R0, south lanes MX" if not bad else bad[0])

        halo = float(self.setting("sram_halo_um")) if self.has_setting("sram_halo_um") else 0.0
        halo_dbu = int(round(halo * self.dbu))
        keep_outs = []
        for inst in macros:
            box = inst.getBBox()
            grow = halo_dbu if inst.getMaster().getName() == self.setting("sram_master") else 0
            keep_outs.append((plain(inst), box.xMin() - grow, box.yMin() - grow,
                              box.xMax() + grow, box.yMax() + grow))
        intruders = []
        for row in self.block.getRows():
            box = row.getBBox()
            for name, x1, y1, x2, y2 in keep_outs:
                if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                    intruders.append(f"row {row.getName()} in {name}")
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for name, x1, y1, x2, y2 in keep_outs:
                if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                    intruders.append(f"{plain(inst)} in {name}")
                    break
        self.record("macros/keep_out", not intruders,
                    f"no row or cell within {halo} um of an SRAM or under a lane"
                    if not intruders else f"{len(intruders)} intrusions, first {intruders[0]}")

    # ------------------------------------------------------------ utilization

    def check_utilization(self):
        # Utilization is judged where placement starts, on the scan
        # netlist, before placement and repair add cells.
        path = f"build/{self.block_name}/4_scan.odb"
        if not os.path.exists(path):
            self.record("utilization", False, f"{path} is missing")
            return
        start = odb.dbDatabase.create()
        odb.read_db(start, path)
        block = start.getChip().getBlock()
        core = block.getCoreArea()
        core_area = self.um(core.xMax() - core.xMin()) * self.um(core.yMax() - core.yMin())
        cell_area = 0.0
        tap_area = 0.0
        macro_area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            if master.isBlock():
                macro_area += area
            elif master.getName().startswith(TAP_MASTERS):
                tap_area += area
            else:
                cell_area += area
        if self.block_name == "eq_lane":
            target = float(self.setting("target_utilization"))
            margin = float(self.setting("utilization_margin"))
            utilization = cell_area / core_area
            passed = abs(utilization - target) <= margin
            self.record("utilization", passed,
                        f"{utilization:.3f} of the core at the start of placement (target {target} +- {margin}), "
                        f"{cell_area:.1f} um2 in {core_area:.1f} um2, taps {tap_area:.1f} um2 more")
        else:
            rows = sum(self.um(row.getBBox().xMax() - row.getBBox().xMin()) *
                       self.um(row.getBBox().yMax() - row.getBBox().yMin()) for row in block.getRows())
            self.record("utilization", rows > 0,
                        f"{cell_area / rows:.3f} of the rows outside macros, {cell_area:.1f} um2 in {rows:.1f} um2")

    # ------------------------------------------------------------ scan

    def clock_port(self, net):
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm
            if driver is None:
                return ""
            inst = driver.getInst()
            next_net = None
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if iterm.isInputSignal() and (name == "CLK" or len(inst.getMaster().getMTerms()) <= 4):
                    next_net = iterm.getNet()
                    break
            net = next_net
        return ""

    def chain_loads(self, net, scan_cell, lockup_cell):
        # Repair may have put buffers or inverter pairs on a chain net,
        # so the search follows them.
        found = []
        nets = [net]
        while nets:
            for iterm in nets.pop().getITerms():
                master = iterm.getInst().getMaster()
                pin = iterm.getMTerm().getName()
                if master.getName() == scan_cell and pin == "SI":
                    found.append(iterm)
                elif master.getName() == lockup_cell and pin == "D":
                    found.append(iterm)
                elif master.isBlock() and pin.startswith("scan_in["):
                    found.append(iterm)
                elif iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", master.getName()):
                    for other in iterm.getInst().getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            nets.append(other.getNet())
        return found

    def chain_end(self, net):
        nets = [net]
        while nets:
            current = nets.pop()
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    return bterm.getName()
            for iterm in current.getITerms():
                if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                    for other in iterm.getInst().getITerms():
                        if other.isOutputSignal() and other.getNet() is not None:
                            nets.append(other.getNet())
        return None

    def check_scan(self):
        scan_cell = self.setting("scan_cell")
        lockup_cell = self.setting("lockup_cell")
        flop_cell = self.setting("flop_cell")
        syncs = set()
        with open(f"build/{self.block_name}/1_synth.sync") as listing:
            for line in listing:
                if "/" in line:
                    syncs.add(line.strip().split("/", 1)[1])

        scan_flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == scan_cell]
        plain_flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == flop_cell]
        stray = [plain(inst) for inst in plain_flops if plain(inst) not in syncs]
        swapped_syncs = [plain(inst) for inst in scan_flops if plain(inst) in syncs]
        self.record("scan/swap", not stray and not swapped_syncs,
                    f"{len(scan_flops)} scan flops, {len(plain_flops)} synchronizer stages left plain"
                    if not stray and not swapped_syncs else
                    f"{len(stray)} flops not swapped, {len(swapped_syncs)} synchronizer stages swapped")

        enable = self.block.findBTerm("scan_en").getNet()
        loose = [plain(inst) for inst in scan_flops if inst.findITerm("SE").getNet() != enable]
        self.record("scan/enable", not loose,
                    "every scan flop's SE on scan_en" if not loose else f"{len(loose)} flops off scan_en")

        lockups = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == lockup_cell]
        if not lockups:
            self.record("scan/chains", True, "not stitched yet at this stage")
            return

        chains = int(self.setting("scan_chains"))
        per_lane = int(self.setting("lane_scan_chains"))
        order = self.tcl_list("$scan_clock_order")
        on_chain = set()
        problems = []
        lengths = []
        for chain in range(chains):
            net = self.block.findBTerm(f"scan_in[{chain}]").getNet()
            length = 0
            clock = None
            after_lockup = True
            ended = False
            for _ in range(len(scan_flops) + 2 * len(lockups) + 4):
                loads = self.chain_loads(net, scan_cell, lockup_cell)
                end = self.chain_end(net) if not loads else None
                if end is not None:
                    if end != f"scan_out[{chain}]":
                        problems.append(f"chain {chain} ends at {end}")
                    if not after_lockup:
                        problems.append(f"chain {chain} ends without a lockup")
                    ended = True
                    break
                if len(loads) != 1:
                    problems.append(f"chain {chain} forks or stops after {length} cells")
                    break
                inst = loads[0].getInst()
                master = inst.getMaster().getName()
                if master == scan_cell:
                    here = self.clock_port(inst.findITerm("CLK").getNet())
                    if clock is not None and here != clock and not after_lockup:
                        problems.append(f"chain {chain} changes clock at {plain(inst)} without a lockup")
                    if clock is not None and here != clock and order.index(here) < order.index(clock):
                        problems.append(f"chain {chain} is out of clock order at {plain(inst)}")
                    clock = here
                    after_lockup = False
                    on_chain.add(plain(inst))
                    length += 1
                    net = inst.findITerm("QN").getNet()
                elif master == lockup_cell:
                    if self.clock_port(inst.findITerm("CLK").getNet()) != clock:
                        problems.append(f"chain {chain} lockup {plain(inst)} not on the launching clock")
                    after_lockup = True
                    net = inst.findITerm("Q").getNet()
                else:
                    lane_chain = loads[0].getMTerm().getName()
                    back = inst.findITerm(lane_chain.replace("scan_in", "scan_out"))
                    want = f"scan_in[{chain % per_lane}]" if per_lane else None
                    if lane_chain != want:
                        problems.append(f"chain {chain} enters {plain(inst)} at {lane_chain}, not {want}")
                    if not after_lockup:
                        problems.append(f"chain {chain} enters {plain(inst)} without a lockup")
                    clock = None
                    after_lockup = True
                    net = back.getNet()
                if net is None:
                    problems.append(f"chain {chain} stops at {plain(inst)}")
                    break
            if not ended and not problems:
                problems.append(f"chain {chain} never reaches a scan output")
            lengths.append(length)

        off = [plain(inst) for inst in scan_flops if plain(inst) not in on_chain]
        if off:
            problems.append(f"{len(off)} scan flops on no chain, first {off[0]}")
        self.record("scan/chains", not problems,
                    f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(lockups)} lockups"
                    if not problems else problems[0])

    # ------------------------------------------------------------ verdict

    def report(self):
        width = max(len(item) for item, _, _ in self.results)
        for item, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {item:<{width}}  {detail}")
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return failed


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def plain(inst):
    return inst.getName().replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("usage: check_floorplan.py BLOCK DATABASE SETTINGS")
        sys.exit(2)
    checker = Checker(*sys.argv[1:4])
    checker.check_utilization()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_scan()
    sys.exit(1 if checker.report() else 0)


main()
