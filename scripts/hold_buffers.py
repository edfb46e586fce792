# ----------------------------------------------------------------------
# hold_buffers.py
# Hold-buffer area by source against cell area
# ----------------------------------------------------------------------

# Run as: openroad -no_init -python -exit scripts/hold_buffers.py LEVEL DB [NAME_REGEX]

import fnmatch
import os
import re
import sys

from openroad import Design, Tech

LIMIT_PCT = 8.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SRAM_MASTERS = ("fakeram_*",)
SOURCES = ("scan shift", "SRAM inputs", "lane boundary", "ports", "functional")

# The flow's hold repair names its buffers holdN in function mode and
# renames those of the shift-mode repair to shift_holdN.
HOLD_NAMES = r"^(hold|shift_hold)\d+$"


class CheckError(Exception):
    pass


class HoldBuffers:
    def __init__(self, level, database, pattern):
        if not os.path.isfile(database):
            raise CheckError(f"missing database {database}")
        self.level = level
        self.pattern = pattern
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(database)
        self.block = self.design.getBlock()
        if self.block is None:
            raise CheckError(f"{database} holds no design")
        self.dbu = self.block.getDbUnitsPerMicron()

    # ------------------------------------------------------------ cells

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu / self.dbu

    def is_standard(self, inst):
        master = inst.getMaster()
        return not master.isBlock() and not master.getName().startswith(PHYSICAL)

    def is_hold(self, inst):
        return self.is_standard(inst) and re.match(self.pattern, inst.getName()) is not None

    def repair_mode(self, inst):
        return "shift" if inst.getName().startswith("shift_") else "func"

    def is_sram(self, inst):
        return any(fnmatch.fnmatchcase(inst.getMaster().getName(), name) for name in SRAM_MASTERS)

    def is_partition(self, inst):
        return inst.getMaster().isBlock() and not self.is_sram(inst)

    # ------------------------------------------------------------ paths

    def signal_terms(self, inst, output):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            if output and iterm.isOutputSignal():
                yield iterm
            if not output and iterm.isInputSignal():
                yield iterm

    # The pin or port that drives the first hold buffer of a chain.
    def chain_source(self, inst):
        seen = set()
        while inst.getName() not in seen:
            seen.add(inst.getName())
            net = next(self.signal_terms(inst, False)).getNet()
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm
            if driver is None:
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                return ("port", ports[0].getName()) if ports else ("none", net.getName())
            if not self.is_hold(driver.getInst()):
                port = self.port_buffer_input(driver.getInst())
                return ("port", port) if port else ("pin", driver)
            inst = driver.getInst()
        raise CheckError(f"hold buffers in a loop at {inst.getName()}")

    # The input port behind a port buffer, which the flow inserts at
    # every switching input, or None for any other cell.
    def port_buffer_input(self, inst):
        if not re.match(r"^input\d+$", inst.getName()):
            return None
        for iterm in self.signal_terms(inst, False):
            for bterm in iterm.getNet().getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
        return None

    # Pins and ports that a hold buffer feeds, through any hold buffers
    # that follow it.
    def chain_sinks(self, inst):
        sinks = []
        pending = [inst]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for output in self.signal_terms(current, True):
                net = output.getNet()
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if self.is_hold(iterm.getInst()):
                        pending.append(iterm.getInst())
                    else:
                        sinks.append(("pin", iterm))
                for bterm in net.getBTerms():
                    if bterm.getIoType() == "OUTPUT":
                        sinks.append(("port", bterm.getName()))
        return sinks

    def is_scan(self, kind, item):
        if kind == "port":
            return item.startswith(("scan_in", "scan_out"))
        if kind != "pin":
            return False
        inst = item.getInst()
        master = inst.getMaster().getName()
        pin = item.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            return True
        if master.startswith("DLL") and inst.getName().startswith("scan_lockup"):
            return True
        return self.is_partition(inst) and pin.startswith(("scan_in", "scan_out"))

    def classify(self, inst):
        source = self.chain_source(inst)
        sinks = self.chain_sinks(inst)
        ends = [source] + sinks
        if any(self.is_scan(kind, item) for kind, item in ends):
            return "scan shift"
        if any(kind == "pin" and self.is_sram(item.getInst()) for kind, item in sinks):
            return "SRAM inputs"
        if any(kind == "pin" and self.is_partition(item.getInst()) for kind, item in ends):
            return "lane boundary"
        if any(kind == "port" for kind, _ in ends):
            return "lane boundary" if self.level == "eq_lane" else "ports"
        return "functional"

    # ------------------------------------------------------------ report

    def run(self):
        cell_area = 0.0
        by_source = {source: [0, 0.0] for source in SOURCES}
        by_mode = {mode: [0, 0.0] for mode in ("func", "shift")}
        for inst in self.block.getInsts():
            if not self.is_standard(inst):
                continue
            cell_area += self.area(inst)
            if self.is_hold(inst):
                for entry in (by_source[self.classify(inst)], by_mode[self.repair_mode(inst)]):
                    entry[0] += 1
                    entry[1] += self.area(inst)
        if cell_area <= 0:
            raise CheckError("no standard cells in the database")

        count = sum(entry[0] for entry in by_source.values())
        area = sum(entry[1] for entry in by_source.values())
        share = 100.0 * area / cell_area

        print(f"hold buffers of {self.level} ({self.pattern}), standard-cell area {cell_area:.1f} um2")
        print(f"{'source':<16} {'cells':>6} {'area_um2':>9} {'share_pct':>9}")
        for source in SOURCES:
            cells, source_area = by_source[source]
            print(f"{source:<16} {cells:>6} {source_area:>9.2f} {100.0 * source_area / cell_area:>9.3f}")
        for mode in ("func", "shift"):
            cells, mode_area = by_mode[mode]
            print(f"{mode + ' repair':<16} {cells:>6} {mode_area:>9.2f} {100.0 * mode_area / cell_area:>9.3f}")
        print(f"{'total':<16} {count:>6} {area:>9.2f} {share:>9.3f}")
        if count == 0:
            print("note: the database holds no hold buffers, so the share is 0")
        print("note: hold is repaired in function mode at SS, TT and FF together, then in shift mode. "
              "The buffers are not split by corner, and the share stands for every corner and mode.")

        if share >= LIMIT_PCT:
            print(f"FAIL hold_buffers {self.level}: {share:.2f}% of standard-cell area, limit {LIMIT_PCT}%")
            return 1
        print(f"PASS hold_buffers {self.level}: {share:.2f}% of standard-cell area, limit {LIMIT_PCT}%")
        return 0


def main():
    if len(sys.argv) not in (3, 4):
        raise CheckError("usage: hold_buffers.py LEVEL DB [NAME_REGEX]")
    pattern = sys.argv[3] if len(sys.argv) == 4 else HOLD_NAMES
    return HoldBuffers(sys.argv[1], sys.argv[2], pattern).run()


try:
    status = main()
except CheckError as error:
    print(f"FAIL hold_buffers: {error}")
    status = 1
except Exception as error:
    print(f"FAIL hold_buffers: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
