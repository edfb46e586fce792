#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py
# Static drop map of one top supply net
# ----------------------------------------------------------------------

# Run as: python3 scripts/ir_map.py --net VSS --png X.png LABEL=DB:TOML ...
#   from the project's root, with openroad and ngspice on the path. Each
#   panel is one database, fed at the power sources of its TOML.

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
import zlib
import struct

VOLTS = 0.7
PIXEL_UM = 0.5

# Ohms a square or a cut: the sign-off tool's figures for this kit, whose
# technology LEF states none
RESISTANCE = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380,
    "M7": 0.401, "M8": 0.401, "M9": 0.401, "V1": 17.2, "V2": 17.2, "V3": 17.2,
    "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3,
}

ANALYSIS = r"""
read_db {db}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach {{layer ohms}} {{{ohms}}} {{ [$tech findLayer $layer] setResistance $ohms }}
set_pdnsim_net_voltage -net VDD -voltage {volts}
set_pdnsim_net_voltage -net VSS -voltage 0

# Power: each lane and SRAM its own figure, the top's cells the rest by area
set powers [open {stem}.power.txt w]
set cells {{}}
set area 0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master getName] eq "eq_lane"}} {{
    set watts {lane_w}
  }} elseif {{[$master isBlock]}} {{
    set watts {sram_w}
  }} elseif {{![$master isCore] || ![$inst isPlaced]}} {{
    continue
  }} elseif {{[$master getType] in {{CORE_WELLTAP CORE_SPACER}}}} {{
    set watts 0.0
  }} else {{
    set size [expr {{double([$master getWidth]) * [$master getHeight]}}]
    lappend cells $inst $size
    set area [expr {{$area + $size}}]
    continue
  }}
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  puts $powers "[$inst getName] $watts"
}}
foreach {{inst size}} $cells {{
  set watts [expr {{{cell_w} * $size / $area}}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  puts $powers "[$inst getName] $watts"
}}
close $powers

# The supply pins become wires and the sources become the only pin.
set net  [$block findNet {net}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{
  foreach pin [$port getBPins] {{
    foreach box [$pin getBoxes] {{
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }}
    odb::dbBPin_destroy $pin
  }}
}}
set port [lindex [$net getBTerms] 0]
set pin  [odb::dbBPin_create $port]
foreach source {{{sources}}} {{
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {{*}}[lindex $source 1]
}}
$pin setPlacementStatus FIRM

analyze_power_grid -net {net} -voltage_file {stem}.voltage.csv -enable_em -em_outfile {stem}.current.csv
write_pg_spice -net {net} {stem}.sp
"""


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def figure(block, name):
    with open("runs/signoff.csv") as channel:
        for row in csv.DictReader(channel):
            if row["name"] == block and row["figure"] == name:
                return float(row["value"])
    fail(f"runs/signoff.csv has no {block} {name}")


def sources(toml_path, net, db, stem):
    """Source boxes as sign-off draws them: squares as wide as the strap."""
    with open(toml_path, "rb") as channel:
        points = tomllib.load(channel)["power"]["sources"][net]
    dump = f"{stem}.straps.txt"
    script = (f"read_db {db}\nset out [open {dump} w]\n"
              f"foreach wire [[[ord::get_db_block] findNet {net}] getSWires] {{ foreach box [$wire getWires] {{\n"
              f"  if {{![$box isVia] && [[$box getTechLayer] getName] eq \"M9\"}} {{ puts $out \"[$box xMin] [$box yMin] [$box xMax] [$box yMax]\" }} }} }}\n"
              f"close $out\n")
    subprocess.run(["openroad", "-no_init", "-exit"], input=script, text=True, capture_output=True, check=True)
    straps = [tuple(map(int, line.split())) for line in open(dump)]
    boxes = []
    for layer, x_um, y_um in points:
        x, y = round(x_um * 1000), round(y_um * 1000)
        under = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not under:
            fail(f"source {layer} {x_um} {y_um} of {toml_path} lies on no M9 strap of {net} in {db}")
        left, low, right, high = under[0]
        width = min(right - left, high - low)
        x0 = min(max(x - width // 2, left), right - width)
        y0 = min(max(y - width // 2, low), high - width)
        boxes.append(f"{{{layer} {{{x0} {y0} {x0 + width} {y0 + width}}}}}")
    return " ".join(boxes)


def node_drops(db, toml_path, net, folder, label):
    stem = os.path.join(folder, label)
    lane_mw = figure("eq_lane", "power_mw")
    total_mw = figure("lantana_eq", "power_mw")
    with open("signoff/lantana_eq.limits.toml", "rb") as channel:
        sram_mw = tomllib.load(channel)["power"]["macro_mw"]["fakeram_256x64"]
    cell_mw = total_mw - 8 * lane_mw - 8 * sram_mw
    script = ANALYSIS.format(db=db, net=net, stem=stem, volts=VOLTS,
                             ohms=" ".join(f"{k} {v}" for k, v in RESISTANCE.items()),
                             lane_w=lane_mw / 1e3, sram_w=sram_mw / 1e3, cell_w=cell_mw / 1e3,
                             sources=sources(toml_path, net, db, stem))
    with open(f"{stem}.tcl", "w") as channel:
        channel.write(script)
    run = subprocess.run(["openroad", "-no_init", "-exit", f"{stem}.tcl"], text=True, capture_output=True)
    with open(f"{stem}.log", "w") as channel:
        channel.write(run.stdout + run.stderr)
    if run.returncode or not os.path.isfile(f"{stem}.sp"):
        fail(f"analyze_power_grid did not finish on {db}; see {stem}.log")
    if re.search(r"PSM-007[123]\]", run.stdout + run.stderr):
        fail(f"the solver found no node under a source of {net} in {db}")
    worst = re.search(r"Worstcase IR drop: (\S+) V", run.stdout)

    # Each instance draws its current at its terminal node.
    watts = dict(line.rsplit(" ", 1) for line in open(f"{stem}.power.txt").read().splitlines())
    deck = [f"* {label} {net}"]
    for line in open(f"{stem}.sp"):
        if line.startswith("R"):
            name, one, two, ohms = line.split()
            deck.append(f"{name} {one} {two} {ohms[2:]}")
    pins = sorted(set(re.findall(r"BPinNode_\w+", open(f"{stem}.sp").read())))
    deck += [f"V{index} {pin} 0 0" for index, pin in enumerate(pins)]
    with open(f"{stem}.voltage.csv") as channel:
        for index, row in enumerate(csv.DictReader(channel)):
            power = watts.get(row["Instance"])
            if power is None:
                continue
            node = f"ITermNode_{row['Layer']}_{round(float(row['X location']) * 1000)}_{round(float(row['Y location']) * 1000)}"
            deck.append(f"I{index} 0 {node} {float(power) / VOLTS}")
    deck += [".options klu", ".control", "set filetype=ascii", "op", f"write {stem}.raw all", ".endc", ".end"]
    with open(f"{stem}.cir", "w") as channel:
        channel.write("\n".join(deck) + "\n")
    spice = subprocess.run(["ngspice", "-b", f"{stem}.cir"], text=True, capture_output=True)
    if spice.returncode or not os.path.isfile(f"{stem}.raw"):
        fail(f"ngspice did not solve {stem}.cir")

    names, values, section = [], [], None
    with open(f"{stem}.raw") as channel:
        for line in channel:
            if line.startswith("Variables:"):
                section = names
                continue
            if line.startswith("Values:"):
                section = values
                continue
            parts = line.split()
            if section is names and len(parts) >= 2:
                names.append(parts[1])
            elif section is values and parts:
                values.append(float(parts[-1]))
    if not names or len(names) != len(values):
        fail(f"{stem}.raw holds {len(names)} names and {len(values)} values")
    nodes = []
    for name, value in zip(names, values):
        match = re.match(r"v\(\w*?node_\w\d_(\d+)_(\d+)\)", name)
        if match:
            nodes.append((int(match[1]) / 1000, int(match[2]) / 1000, value * 1e3))
    if not nodes:
        fail(f"{stem}.raw holds no node voltages")
    peak = max(drop for _, _, drop in nodes)
    print(f"ir_map: {label} {net} worst {peak:.2f} mV ({100 * peak / 1e3 / VOLTS:.3f}%), "
          f"analyze_power_grid {float(worst[1]) * 1e3 if worst else float('nan'):.2f} mV, {len(nodes)} nodes")
    return nodes


def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 90)), (0.35, (30, 140, 160)), (0.6, (120, 200, 80)),
             (0.8, (250, 220, 40)), (1.0, (220, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale-mv", type=float, default=0.0)
    parser.add_argument("--work", default="build/lantana_eq/ir_map")
    parser.add_argument("panels", nargs="+", help="LABEL=DB:TOML")
    args = parser.parse_args()

    maps = []
    os.makedirs(args.work, exist_ok=True)
    for panel in args.panels:
        label, _, rest = panel.partition("=")
        db, _, toml_path = rest.partition(":")
        for path in (db, toml_path):
            if not os.path.isfile(path):
                fail(f"missing file '{path}'")
        maps.append(node_drops(db, toml_path, args.net, args.work, label))

    # Panels stacked north to south, each pixel the worst node under it,
    # then a scale bar from 0 to the worst drop of all panels
    scale = args.scale_mv or max(drop for nodes in maps for _, _, drop in nodes)
    die_w, die_h = 439.56, 219.78
    width = round(die_w / PIXEL_UM)
    panel_h = round(die_h / PIXEL_UM)
    gap, bar = 12, 24
    height = len(maps) * (panel_h + gap) + bar
    pixels = bytearray([255]) * (width * height * 3)
    for index, nodes in enumerate(maps):
        top = index * (panel_h + gap)
        best = {}
        for x, y, drop in nodes:
            column = min(int(x / PIXEL_UM), width - 1)
            row = top + panel_h - 1 - min(int(y / PIXEL_UM), panel_h - 1)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (row + dy, column + dx)
                    if top <= key[0] < top + panel_h and 0 <= key[1] < width:
                        best[key] = max(best.get(key, 0.0), drop)
        for row in range(top, top + panel_h):
            for column in range(width):
                at = (row * width + column) * 3
                pixels[at:at + 3] = bytes((60, 60, 60))
        for (row, column), drop in best.items():
            at = (row * width + column) * 3
            pixels[at:at + 3] = bytes(colour(drop / scale))
    for column in range(width):
        shade = bytes(colour(column / (width - 1)))
        for row in range(height - bar + 6, height):
            at = (row * width + column) * 3
            pixels[at:at + 3] = shade
    write_png(args.png, pixels, width, height)
    print(f"ir_map: wrote {args.png}, scale 0 to {scale:.2f} mV ({100 * scale / 1e3 / VOLTS:.3f}% of {VOLTS} V)")


if __name__ == "__main__":
    main()
