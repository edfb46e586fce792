#!/usr/bin/env python3
# ----------------------------------------------------------------------
# diff.py
# Registers whose next state differs between two netlists
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, compile_function, liberty_cells  # noqa: E402

WORDS = 1024
MASK = (1 << WORDS) - 1


def random_value(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WORDS:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[: WORDS // 8], "little")


class Evaluator:
    """Random-pattern values of every net, with registers, macros and
    inputs as free variables keyed by name."""

    def __init__(self, netlist, cells, aliases=None):
        self.netlist = netlist
        self.aliases = aliases if aliases is not None else {}
        self.cells = cells
        self.driver = {}
        self.functions = {}
        for port_bit in netlist.port_bits("input"):
            self.driver[port_bit] = ("port", port_bit)
        for name, (master, pins) in netlist.cells.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                for net in pins.get(pin, []):
                    self.driver[net] = ("cell", name, pin)
        for name, (master, pins) in netlist.cells.items():
            if master in cells:
                continue
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    if net not in self.driver and not net.startswith("1'b"):
                        self.driver[net] = ("box", name, f"{pin}[{index}]")
        self.reset()

    def reset(self):
        self.values = {"1'b0": 0, "1'b1": MASK}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell["functions"][pin], cell["inputs"])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = random_value(f"port:{current}")
                stack.pop()
                continue
            if source[0] == "box":
                self.values[current] = random_value(f"box:{source[1]}/{source[2]}")
                stack.pop()
                continue
            name, pin = source[1], source[2]
            master, pins = self.netlist.cells[name]
            cell = self.cells[master]
            if cell["sequential"] or pin not in cell["functions"]:
                self.values[current] = random_value(self.aliases.get(name, f"state:{name}") + f"/{pin}")
                stack.pop()
                continue
            missing = [pins[p][0] for p in cell["inputs"] if p in pins and pins[p] and pins[p][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p][0]] if p in pins and pins[p] else 0 for p in cell["inputs"]}
            self.values[current] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]

    def cone(self, nets):
        """Combinational cells behind the nets, up to free variables."""
        seen = set()
        order = []
        stack = list(nets)
        visited_nets = set()
        while stack:
            net = stack.pop()
            if net in visited_nets:
                continue
            visited_nets.add(net)
            source = self.driver.get(net)
            if source is None or source[0] != "cell":
                continue
            name = source[1]
            master, pins = self.netlist.cells[name]
            cell = self.cells[master]
            if cell["sequential"] or source[2] not in cell["functions"]:
                continue
            if name in seen:
                continue
            seen.add(name)
            order.append(name)
            for pin in cell["inputs"]:
                stack.extend(pins.get(pin, []))
        return order


def register_pins(netlist, cells):
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        cell = cells.get(master)
        if cell is None or not cell["sequential"]:
            continue
        registers[name] = {pin: pins[pin][0] for pin in cell["inputs"] if pins.get(pin)}
    return registers


def macro_inputs(netlist, cells, evaluator):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if master in cells:
            continue
        for pin, bits in pins.items():
            for index, net in enumerate(reversed(bits)):
                if evaluator.driver.get(net, ("",))[0] != "box" or evaluator.driver[net][1] != name:
                    result[(name, f"{pin}[{index}]")] = net
    return result


def signatures(evaluator, registers):
    evaluator.reset()
    return {name: tuple(evaluator.value(pins[pin]) for pin in sorted(pins)) + tuple(sorted(pins))
            for name, pins in registers.items()}


def correspond(start_registers, start_signatures, new_eval, new_registers):
    """New register -> start register with the same next state, by
    refinement from equal names; synthesis renames some of a group of
    equal registers from one run to the next."""
    by_signature = {}
    for name, signature in start_signatures.items():
        by_signature.setdefault(signature, []).append(name)
    aliases = {name: name for name in new_registers if name in start_registers}
    for _ in range(40):
        new_eval.aliases = {name: f"state:{aliases[name]}" if name in aliases else f"new:{name}"
                            for name in new_registers}
        new_signatures = signatures(new_eval, new_registers)
        claimed = set()
        result = {}
        for name, alias in aliases.items():
            if start_signatures.get(alias) == new_signatures[name]:
                result[name] = alias
                claimed.add(alias)
        for name in sorted(new_registers):
            if name in result:
                continue
            candidates = [start for start in by_signature.get(new_signatures[name], []) if start not in claimed]
            if candidates:
                choice = name if name in candidates else candidates[0]
                result[name] = choice
                claimed.add(choice)
        for name in sorted(new_registers):
            if name not in result and name in start_registers and name not in claimed:
                result[name] = name
                claimed.add(name)
        if result == aliases:
            new_eval.aliases = {name: f"state:{aliases[name]}" if name in aliases else f"new:{name}"
                                for name in new_registers}
            return aliases, new_signatures
        aliases = result
    raise RuntimeError("register correspondence did not settle in 40 rounds")



def export(evaluator, ends, inputs, path, module):
    """The combinational logic behind the ends as Verilog, with free
    variables as inputs named by their keys."""
    netlist = evaluator.netlist
    names = {}
    lines = []
    free = {}

    def name_of(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            source = evaluator.driver.get(net)
            if source is None:
                names[net] = "1'b0"
            elif source[0] == "port":
                key = f"port:{net}"
                names[net] = free.setdefault(key, f"\\{key} ")
            elif source[0] == "box":
                key = f"box:{source[1]}/{source[2]}"
                names[net] = free.setdefault(key, f"\\{key} ")
            else:
                master, pins = netlist.cells[source[1]]
                cell = evaluator.cells[master]
                if cell["sequential"] or source[2] not in cell["functions"]:
                    key = evaluator.aliases.get(source[1], f"state:{source[1]}") + f"/{source[2]}"
                    names[net] = free.setdefault(key, f"\\{key} ")
                else:
                    names[net] = f"{module}_{len(names)}"
        return names[net]

    for cell_name in evaluator.cone(list(ends.values())):
        master, pins = netlist.cells[cell_name]
        cell = evaluator.cells[master]
        for pin, function in cell["functions"].items():
            if not pins.get(pin):
                continue
            values = {input_pin: name_of(pins[input_pin][0]) if pins.get(input_pin) else "1'b0"
                      for input_pin in cell["inputs"]}
            values.update({"0": "1'b0", "1": "1'b1"})
            expression = re.sub(r"[A-Za-z_]\w*|\b[01]\b", lambda match: values[match.group(0)], function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {name_of(pins[pin][0])} = {expression};")
    for key, net in ends.items():
        lines.append(f"  assign \\{key}  = {name_of(net)};")
    wires = [name for name in names.values() if name.startswith(f"{module}_")]
    all_inputs = sorted(set(inputs) | set(free))
    with open(path, "w") as handle:
        handle.write(f"module {module} (\n")
        ports = [f"  input \\{key} " for key in all_inputs] + [f"  output \\{key} " for key in ends]
        handle.write(",\n".join(ports) + "\n);\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return set(free)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    start = Netlist(arguments.start)
    new = Netlist(arguments.new)
    start_eval = Evaluator(start, cells)
    new_eval = Evaluator(new, cells)

    # registers
    start_registers = register_pins(start, cells)
    new_registers = register_pins(new, cells)
    start_signatures = signatures(start_eval, start_registers)
    aliases, new_signatures = correspond(start_registers, start_signatures, new_eval, new_registers)
    changed = {name for name, alias in aliases.items() if start_signatures[alias] != new_signatures[name]}

    # proof of every register that random patterns found equal
    folder = Path(arguments.json).parent
    start_ends = {}
    new_ends = {}
    for name, alias in aliases.items():
        if name in changed:
            continue
        for pin in new_registers[name]:
            start_ends[f"D:{alias}/{pin}"] = start_registers[alias][pin]
            new_ends[f"D:{alias}/{pin}"] = new_registers[name][pin]
    start_free = export(start_eval, start_ends, [], folder / "start_comb.v", "start_comb")
    new_free = export(new_eval, new_ends, start_free, folder / "new_comb.v", "new_comb")
    export(start_eval, start_ends, new_free, folder / "start_comb.v", "start_comb")
    script = (f"read_verilog {folder / 'start_comb.v'} {folder / 'new_comb.v'}; "
              "equiv_make start_comb new_comb equiv; hierarchy -top equiv; "
              "equiv_simple -short; equiv_status")
    proof = subprocess.run(["yosys", "-q", "-p", script, "-l", str(folder / "proof.log")],
                           capture_output=True, text=True)
    log = (folder / "proof.log").read_text()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not summary:
        raise RuntimeError(f"the proof did not report (exit {proof.returncode}); see {folder / 'proof.log'}")
    unproven = set()
    lines = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", log)
    if len(lines) != int(summary.group(3)):
        raise RuntimeError(f"the proof reports {summary.group(3)} unproven points and lists {len(lines)}")
    for gold, gate in lines:
        match = re.match(r"\\?D:(.*)/(\w+?)_gold$", gold)
        if not match:
            raise RuntimeError(f"the proof left {gold} unproven, which is not a register input")
        unproven.add(match.group(1))
    by_alias = {alias: name for name, alias in aliases.items()}
    for alias in unproven:
        changed.add(by_alias[alias])
    print(f"diff: {summary.group(2)} of {summary.group(1)} register inputs proven equal, "
          f"{len(unproven)} registers unproven and taken as changed")
    changed = sorted(changed)
    added = sorted(name for name in new_registers if name not in aliases)
    renamed = {name: alias for name, alias in aliases.items() if name != alias}
    removed = sorted(set(start_registers) - set(aliases.values()))

    # macro inputs and outputs
    start_macros = macro_inputs(start, cells, start_eval)
    new_macros = macro_inputs(new, cells, new_eval)
    if set(start_macros) != set(new_macros):
        raise RuntimeError("the two netlists hold different macro pins")
    macros = sorted(point for point, net in new_macros.items()
                    if new_eval.value(net) != start_eval.value(start_macros[point]))
    outputs = [bit for bit in new.port_bits("output") if new_eval.value(bit) != start_eval.value(bit)]

    ends = [new_registers[name][pin] for name in changed + added for pin in new_registers[name]]
    ends += [new_macros[point] for point in macros] + outputs
    cone = new_eval.cone(ends)
    report = {
        "changed": changed,
        "added": added,
        "renamed": renamed,
        "removed": removed,
        "macro_inputs": [list(point) for point in macros],
        "outputs": outputs,
        "cone": cone,
    }
    Path(arguments.json).write_text(json.dumps(report, indent=1) + "\n")
    print(f"diff: {len(changed)} start registers change next state, {len(added)} are new, "
          f"{len(renamed)} kept under another name, {len(removed)} are gone, {len(macros)} macro inputs "
          f"and {len(outputs)} outputs change, cone of {len(cone)} cells")


if __name__ == "__main__":
    main()
