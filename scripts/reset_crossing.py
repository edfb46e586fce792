#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_crossing.py
# Asynchronous reset assertion into synchronous logic
# ----------------------------------------------------------------------

# Run as: python3 scripts/reset_crossing.py {eq_lane|lantana_eq} [--design X.json]
#         [--patch RTL_FILE SED_FILE] [--exceptions X.toml]

import argparse
import collections
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = {
    "eq_lane":    "designs/eq_lane.json",
    "lantana_eq": "design.json",
}
HARD_BLOCK = "eq_lane"
SYNC_SOURCES = ("eq_sync.sv", "eq_reset_sync.sv")
EXCEPTIONS = "scripts/reset_crossing.toml"

# Port directions of the cells that the RTL instantiates from the kit.
CELL_STUBS = """\
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
"""

# ---------------------------------------------------------------- cell kinds

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx", "$bwmux"}
CARRY = {"$add", "$sub", "$neg"}


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def patched_copy(rtl_file, script, work):
    copy = os.path.join(work, os.path.basename(rtl_file))
    shutil.copyfile(need(rtl_file), copy)
    run(["sed", "-i", "-f", need(script), copy], copy + ".log", 60)
    with open(rtl_file) as original, open(copy) as changed:
        if original.read() == changed.read():
            raise CheckError(f"{script} changed nothing in {rtl_file}")
    return copy


# The flow tags synchronizer flops by the wires they drive.
def sync_stage_wires(level):
    with open(need(f"flow/{level}/setup.tcl")) as channel:
        match = re.search(r"^set\s+sync_stage_wires\s+\{([^}]*)\}", channel.read(), re.M)
    if not match:
        raise CheckError(f"no sync_stage_wires in flow/{level}/setup.tcl")
    return match.group(1).split()


# ---------------------------------------------------------------- netlist

def elaborate(top, files, black_boxes, work, timeout):
    stubs = os.path.join(work, "cells.v")
    with open(stubs, "w") as channel:
        channel.write(CELL_STUBS)
    netlist = os.path.join(work, f"{top}.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    slang = ["-D", "SYNTHESIS", "--top", top, "--ignore-assertions"]
    for box in black_boxes:
        slang += ["--blackboxed-module", box]
    script = os.path.join(work, f"{top}.ys")
    with open(script, "w") as channel:
        channel.write(f"read_verilog -lib {stubs}\n")
        channel.write(f"read_slang {' '.join(slang)} {' '.join(files)}\n")
        channel.write(f"hierarchy -check -top {top}\n")
        channel.write("proc\nmemory_collect\nmemory_map\nflatten\nopt_clean\n")
        channel.write(f"write_json {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(work, f"{top}.log"), "-s", script],
        os.path.join(work, f"{top}.stdout"), timeout)
    try:
        with open(netlist) as channel:
            modules = json.load(channel)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"unreadable netlist {netlist}: {error}")
    if top not in modules:
        raise CheckError(f"{top} missing from {netlist}")
    return Netlist(modules[top], sync_stage_wires(top))


class Netlist:
    def __init__(self, module, stage_patterns):
        self.cells = module["cells"]
        self.ports = module["ports"]

        # one readable name per bit, the shallowest in the hierarchy
        self.bit_name = {}
        self.stage_bits = set()
        for name, net in module["netnames"].items():
            label = name.lstrip("\\")
            if any(fnmatch.fnmatchcase(label, pattern) for pattern in stage_patterns):
                self.stage_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                full = label if len(net["bits"]) == 1 else f"{label}[{index + net.get('offset', 0)}]"
                rank = (label.startswith("$"), label.count("."), len(label))
                if bit not in self.bit_name or rank < self.bit_name[bit][0]:
                    self.bit_name[bit] = (rank, full)

        self.readers = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = self.direction(cell, pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.readers[bit].append((name, pin, index))
                    else:
                        self.driver[bit] = (name, pin, index)
        self.output_bits = {}
        self.input_bits = {}
        for port, body in self.ports.items():
            for index, bit in enumerate(body["bits"]):
                if isinstance(bit, int):
                    target = self.output_bits if body["direction"] == "output" else self.input_bits
                    target[bit] = port if len(body["bits"]) == 1 else f"{port}[{index}]"

    def direction(self, cell, pin):
        if "port_directions" in cell:
            return cell["port_directions"][pin]
        return "output" if pin in ("Y", "Q", "X", "CO") else "input"

    def name(self, bit):
        if bit in self.bit_name:
            return self.bit_name[bit][1]
        return f"bit {bit}"

    def is_flop(self, cell):
        return cell["type"] in FLOPS

    def is_async(self, cell):
        return any(isinstance(bit, int) for pin in ASYNC_PINS for bit in cell["connections"].get(pin, []))

    # A flop is named by the register it drives.
    def flop_name(self, cell_name, cell):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        names = {re.sub(r"\[\d+\]$", "", self.name(bit)) for bit in bits}
        return ",".join(sorted(names)) or cell_name

    def is_sync_stage(self, cell):
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        if os.path.basename(source) in SYNC_SOURCES:
            return True
        return any(bit in self.stage_bits for bit in cell["connections"].get("Q", []))

    # A last stage is a plain synchronizer flop that drives more than the
    # next stage.
    def is_last_stage(self, cell):
        if self.is_async(cell):
            return False
        for kind, name, _ in walk(self, [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]):
            if kind != "flop" or not self.is_sync_stage(self.cells[name]):
                return True
        return False

    # The clock is followed back through clock gates to its root.
    def clock(self, bit):
        for _ in range(16):
            if not isinstance(bit, int):
                return f"constant {bit}"
            if bit in self.input_bits:
                return self.input_bits[bit]
            if bit not in self.driver:
                return self.name(bit)
            name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            if cell["type"].startswith("ICG"):
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == 1:
                bit = cell["connections"]["A"][0]
            else:
                return self.name(bit)
        return self.name(bit)

    def flop_clock(self, cell):
        pins = cell["connections"]
        bit = pins["CLK"][0] if "CLK" in pins else pins.get("EN", ["none"])[0]
        return self.clock(bit)

    def clock_of_pins(self, cell):
        for pin in ("clk", "CLK", "eq_clk"):
            if pin in cell["connections"]:
                return self.clock(cell["connections"][pin][0])
        return "unknown"

    # Output bits of a combinational cell that one input bit reaches.
    def fanout(self, cell, pin, index):
        kind = cell["type"]
        pins = cell["connections"]
        outputs = [name for name in pins if self.direction(cell, name) == "output"]
        if kind in BITWISE or (kind == "$mux" and pin in ("A", "B")) or (kind == "$pmux" and pin == "A"):
            width = len(pins["Y"])
            signed = cell.get("parameters", {}).get(f"{pin}_SIGNED", "0").strip("0") != ""
            if index == len(pins[pin]) - 1 and signed:
                return pins["Y"][index:]
            return pins["Y"][index:index + 1] if index < width else []
        if kind == "$pmux" and pin == "B":
            width = len(pins["Y"])
            return pins["Y"][index % width:index % width + 1]
        if kind in CARRY and pin in ("A", "B"):
            return pins["Y"][index:]
        bits = []
        for name in outputs:
            bits += pins[name]
        return bits


# ---------------------------------------------------------------- walk

# Forward through combinational logic from one signal's bits, up to the
# pins of flops, cells and hard blocks, and the level's outputs.
def walk(netlist, start, boundary=None):
    seen = set(start)
    queue = list(start)
    sinks = []
    while queue:
        bit = queue.pop()
        if bit in netlist.output_bits:
            sinks.append(("output", netlist.output_bits[bit], None))
        for name, pin, index in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                sinks.append(("flop", name, pin))
                continue
            if not kind.startswith("$"):
                if kind == HARD_BLOCK and boundary is not None:
                    for next_bit in boundary.reach(cell, pin, index, sinks, name):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            queue.append(next_bit)
                else:
                    sinks.append(("cell", name, pin))
                continue
            for next_bit in netlist.fanout(cell, pin, index):
                if isinstance(next_bit, int) and next_bit not in seen:
                    seen.add(next_bit)
                    queue.append(next_bit)
    return sinks


# Bits upstream of a bit, through combinational logic, to flops and ports.
def cone_leaves(netlist, bit):
    leaves = set()
    seen = {bit}
    queue = [bit]
    while queue:
        bit = queue.pop()
        if bit in netlist.input_bits or bit not in netlist.driver:
            leaves.add(("port", bit))
            continue
        name, pin, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] in FLOPS or not cell["type"].startswith("$"):
            leaves.add(("cell", name))
            continue
        for in_pin, bits in cell["connections"].items():
            if netlist.direction(cell, in_pin) != "input":
                continue
            for next_bit in bits:
                if isinstance(next_bit, int) and next_bit not in seen:
                    seen.add(next_bit)
                    queue.append(next_bit)
    return leaves


# The hard block is seen through its own netlist. An input pin that is
# the block's own asynchronous reset is its level's concern; any other
# input pin is followed to the block's flops, and the block's
# combinational outputs are followed on in the level above.
class Boundary:
    def __init__(self, lane, lane_resets):
        self.lane = lane
        self.resets = set(lane_resets)
        self.memo = {}

    def outputs(self, cell, lane_sinks):
        bits = []
        for kind, name, _ in lane_sinks:
            if kind == "output":
                match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
                bits.append(cell["connections"][match.group(1)][int(match.group(2) or 0)])
        return [bit for bit in bits if isinstance(bit, int)]

    def reach(self, cell, pin, index, sinks, instance):
        key = (pin, index)
        if key not in self.memo:
            start = self.lane.ports[pin]["bits"][index]
            self.memo[key] = walk(self.lane, [start] if isinstance(start, int) else [])
        if pin in self.resets:
            sinks.append(("reset pin", f"{instance}.{pin}", None))
        else:
            for kind, name, lane_pin in self.memo[key]:
                if kind != "output":
                    sinks.append(("lane " + kind, (instance, name), lane_pin))
        return self.outputs(cell, self.memo[key])

    # A lane clock port stands for the top net that the instance ties to it.
    def clock(self, netlist, instance, lane_clock):
        pins = netlist.cells[instance]["connections"]
        if lane_clock in pins:
            return netlist.clock(pins[lane_clock][0])
        return f"{instance}/{lane_clock}"

    # The lane's own asynchronous signals that leave it combinationally.
    def seeds(self, netlist, lane_found):
        seeded = collections.defaultdict(list)
        lane_signals = collections.defaultdict(list)
        for bit, (kind, domain) in lane_found.items():
            if kind != "reset port":
                lane_signals[(re.sub(r"\[\d+\]$", "", self.lane.name(bit)), kind, domain)].append(bit)
        for (signal, kind, domain), bits in lane_signals.items():
            leaving = [sink for sink in walk(self.lane, bits) if sink[0] == "output"]
            if not leaving:
                continue
            for instance, cell in netlist.cells.items():
                if cell["type"] == HARD_BLOCK:
                    top_domain = self.clock(netlist, instance, domain) if domain else None
                    seeded[(f"{instance}/{signal}", kind, top_domain)] += self.outputs(cell, leaving)
        return seeded


# ---------------------------------------------------------------- sources

def sources(netlist, reset_ports):
    found = {}
    for port in reset_ports:
        if port not in netlist.ports:
            raise CheckError(f"reset port {port} missing from the netlist")
        for bit in netlist.ports[port]["bits"]:
            found[bit] = ("reset port", None)
    pins = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS or not netlist.is_async(cell):
            continue
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                found[bit] = ("asynchronous flop", None)
        for pin in ASYNC_PINS:
            pins += [bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]

    # A net that drives an asynchronous pin from plain flops of one clock
    # is synchronous to that clock, so only other clocks count for it.
    for bit in pins:
        if bit in found:
            continue
        domains = set()
        for kind, item in cone_leaves(netlist, bit):
            cell = netlist.cells.get(item) if kind == "cell" else None
            if cell is not None and cell["type"] in FLOPS and not netlist.is_async(cell):
                domains.add(netlist.flop_clock(cell))
            else:
                domains.add(None)
        domain = domains.pop() if len(domains) == 1 else None
        found[bit] = ("asynchronous pin net", domain)
    return found


# ---------------------------------------------------------------- exceptions

def load_exceptions(path, level):
    try:
        with open(need(path), "rb") as channel:
            table = tomllib.load(channel)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"unparsable {path}: {error}")
    rows = []
    for row in table.get("exception", []):
        for key in ("level", "signal", "flop", "reason"):
            if not isinstance(row.get(key), str) or not row[key].strip():
                raise CheckError(f"{path}: an exception row lacks {key}")
        if row["level"] == level:
            rows.append(row)
    return rows


def excepted(rows, signal, flop):
    for row in rows:
        if fnmatch.fnmatchcase(signal, row["signal"]) and fnmatch.fnmatchcase(flop, row["flop"]):
            row["used"] = True
            return row
    return None


def instance_of(register, level):
    match = re.match(r"^(.*)[./][^./]+$", register)
    return match.group(1) if match else level


# ---------------------------------------------------------------- check

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--work")
    parser.add_argument("--design", help="design file that names the RTL, in place of the level's own")
    parser.add_argument("--patch", nargs=2, metavar=("RTL_FILE", "SED_FILE"))
    parser.add_argument("--exceptions", default=EXCEPTIONS)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = args.work or f"build/own/reset_crossing_{args.level}"
    os.makedirs(work, exist_ok=True)
    with open(need(args.design or LEVELS[args.level])) as channel:
        design = json.load(channel)
    files = design["files"]
    if args.patch:
        rtl_file, script = args.patch
        if rtl_file not in files:
            raise CheckError(f"{rtl_file} is not a source of {args.level}")
        files = [patched_copy(rtl_file, script, work) if name == rtl_file else name for name in files]
    files = [need(name) for name in files]
    resets = [entry for entry in [design["reset"]] + design.get("more_resets", []) if not entry["sync"]]
    rows = load_exceptions(args.exceptions, args.level)

    # the top sees the lane as the flow does, through a box
    boundary = None
    if args.level == "lantana_eq":
        lane = elaborate(HARD_BLOCK, files, [], work, args.timeout)
        with open(need(LEVELS[HARD_BLOCK])) as channel:
            lane_design = json.load(channel)
        lane_resets = [entry["port"] for entry in [lane_design["reset"]] + lane_design.get("more_resets", [])
                       if not entry["sync"]]
        boundary = Boundary(lane, lane_resets)
        netlist = elaborate(args.level, files, [HARD_BLOCK], work, args.timeout)
    else:
        netlist = elaborate(args.level, files, [], work, args.timeout)

    flops = [name for name, cell in netlist.cells.items() if netlist.is_flop(cell)]
    found = sources(netlist, [entry["port"] for entry in resets])
    if not flops or not found:
        raise CheckError(f"{len(flops)} flops and {len(found)} reset sources in {args.level}, nothing to check")

    # one signal per source net
    signals = collections.defaultdict(list)
    for bit, (kind, domain) in found.items():
        signals[(re.sub(r"\[\d+\]$", "", netlist.name(bit)), kind, domain)].append(bit)
    if boundary:
        lane_found = sources(boundary.lane, boundary.resets)
        for key, bits in boundary.seeds(netlist, lane_found).items():
            signals[key] += bits

    print(f"reset_crossing {args.level}: {len(flops)} flops, {len(signals)} asynchronously asserted signals")
    for (signal, kind, domain), bits in sorted(signals.items()):
        print(f"  source   {signal:<44} {kind}" + (f", synchronous to {domain}" if domain else ""))

    # findings by signal, register and clock, with the pins reached
    findings = collections.defaultdict(set)
    notes = collections.defaultdict(set)
    allowed = collections.Counter()
    for (signal, kind, domain), bits in sorted(signals.items()):
        for sink, item, pin in walk(netlist, bits, boundary):
            if sink in ("flop", "lane flop"):
                if sink == "flop":
                    owner, cell = netlist, netlist.cells[item]
                    flop = owner.flop_name(item, cell)
                    clock = owner.flop_clock(cell)
                else:
                    instance, lane_cell = item
                    owner, cell = boundary.lane, boundary.lane.cells[lane_cell]
                    flop = f"{instance}/{owner.flop_name(lane_cell, cell)}"
                    clock = boundary.clock(netlist, instance, owner.flop_clock(cell))
                if pin in ASYNC_PINS:
                    allowed["asynchronous pin"] += 1
                elif owner.is_sync_stage(cell):
                    allowed["synchronizer stage"] += 1
                    if owner.is_last_stage(cell) and not (domain is not None and clock == domain):
                        notes[(signal, flop, clock)].add(pin)
                elif domain is not None and clock == domain:
                    allowed["own clock"] += 1
                else:
                    findings[(signal, flop, clock)].add(pin)
            elif sink == "cell":
                cell = netlist.cells[item]
                findings[(signal, f"{item} ({cell['type']})", netlist.clock_of_pins(cell))].add(pin)
            elif sink == "lane cell":
                instance, lane_cell = item
                cell = boundary.lane.cells[lane_cell]
                clock = boundary.clock(netlist, instance, boundary.lane.clock_of_pins(cell))
                findings[(signal, f"{instance}/{lane_cell} ({cell['type']})", clock)].add(pin)
            else:
                allowed[sink] += 1

    reported = []
    waived = []
    for (signal, flop, clock), pins in sorted(findings.items()):
        row = excepted(rows, signal, flop.split(" ")[0])
        (waived if row else reported).append((signal, flop, clock, ",".join(sorted(pins)), row))

    print("  allowed  " + ", ".join(f"{count} {kind}" for kind, count in sorted(allowed.items())))
    for signal, flop, clock, pins, row in waived:
        print(f"excepted {signal:<34} -> {flop:<44} {clock:<9} {pins}")
        print(f"         ({' '.join(row['reason'].split())})")
    for (signal, flop, clock), pins in sorted(notes.items()):
        print(f"note     {signal:<34} -> {flop:<44} {clock:<9} {','.join(sorted(pins))} (last stage)")
    for signal, flop, clock, pins, row in reported:
        print(f"finding  {signal:<34} -> {flop:<44} {clock:<9} {pins}")

    # An exception that matches nothing is stale and is reported too.
    unused = [row for row in rows if not row.get("used")]
    for row in unused:
        print(f"unused   exception {row['signal']} -> {row['flop']}")

    if reported:
        by_signal = collections.Counter(signal for signal, *_ in reported)
        by_instance = collections.Counter(instance_of(flop.split(" ")[0], args.level) for _, flop, *_ in reported)
        print("findings by signal")
        for signal, count in sorted(by_signal.items()):
            print(f"  {signal:<44} {count:>4}")
        print("findings by instance")
        for instance, count in sorted(by_instance.items()):
            print(f"  {instance:<44} {count:>4}")
        print(f"FAIL reset_crossing {args.level}: {len(reported)} registers take an asynchronously asserted "
              f"reset in synchronous logic, from {len(by_signal)} signals")
        return 1
    if unused:
        print(f"FAIL reset_crossing {args.level}: {len(unused)} exceptions match no finding")
        return 1
    print(f"PASS reset_crossing {args.level}: every asynchronously asserted reset ends at an asynchronous pin, "
          f"a synchronizer or an output ({len(waived)} excepted)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL reset_crossing: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL reset_crossing: {type(error).__name__}: {error}")
        sys.exit(1)
