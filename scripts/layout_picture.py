# ----------------------------------------------------------------------
# layout_picture.py
# Small PNGs of a layout, by layer or by unit
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="A.lef B.lef"
#         -rd png=X.png [-rd width=800]
# or, by unit, in two steps:
#         openroad -no_init -python -exit scripts/layout_picture.py LEVEL X.odb X.units [RTL_DIR]
#         klayout -zz -r scripts/layout_picture.py -rd units=X.units -rd png=X.png
#         [-rd width=800] [-rd title="..."]

import collections
import glob
import os
import re
import sys

# Units of each level in data-flow order, with the RTL instances that
# hold them. Flat synthesis keeps these instance names in the names of
# the registers, so the registers are sorted by name and the logic
# between them by the registers that it feeds.
UNITS = {
    "eq_lane": [
        ("elastic buffer",  ["u_elastic_buffer"],    "#1f77b4"),
        ("word packer",     ["u_word_packer"],       "#17becf"),
        ("FFE",             ["u_ffe"],               "#2ca02c"),
        ("DFE",             ["u_dfe"],               "#d62728"),
        ("LMS",             ["u_lms"],               "#ff7f0e"),
        ("preamble",        ["u_preamble"],          "#9467bd"),
        ("record port",     ["u_record_port"],       "#8c564b"),
        ("decision output", ["u_decision_output"],   "#e377c2"),
    ],
    "lantana_eq": [
        ("grant FIFO",         ["u_grant_fifo"],         "#1f77b4"),
        ("dispatcher",         ["u_dispatcher"],         "#17becf"),
        ("AHB slave",          ["u_ahb_slave"],          "#9467bd"),
        ("registers",          ["u_registers"],          "#bcbd22"),
        ("record controllers", ["u_record_controller"],  "#8c564b"),
        ("statistics",         ["u_statistics"],         "#ff7f0e"),
        ("decision bank",      ["u_decision_bank"],      "#e377c2"),
        ("reset tree",         ["u_reset_tree"],         "#7f7f7f"),
        ("SRAMs",              ["u_record_ram"],         "#2ca02c"),
        ("lanes",              [f"u_lane{n}" for n in range(8)], "#aec7e8"),
    ],
}
CLOCK_UNIT = ("clock gates and buffers", "#000000")
OTHER_UNIT = ("other", "#d0d0d0")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# A net with more sinks than this is a broadcast (reset, enable, a
# control register), which would carry one unit's colour across others.
FANOUT_LIMIT = 48


# ---------------------------------------------------------------- RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl(rtl_dir):
    """Per module: its output ports, and its instances with the wires
    that their outputs drive."""
    texts = {}
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = (match.group(2), match.group(3))

    outputs = {}
    for name, (header, _) in texts.items():
        outputs[name] = set()
        for line in header.splitlines():
            if re.search(r"\boutput\b", line):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", line))
                outputs[name].add(words[-1])

    modules = {}
    instance_pattern = re.compile(
        r"\b(eq_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\)\s*;", re.S)
    for name, (_, body) in texts.items():
        instances = {}
        drivers = {}
        for match in instance_pattern.finditer(body):
            module, instance, connections = match.groups()
            instances[instance] = module
            for port, wire in re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_]\w*)", connections):
                if port in outputs.get(module, ()):
                    drivers[wire] = (instance, port)
        modules[name] = {"instances": instances, "drivers": drivers}
    return modules


def driving_unit(modules, module, wire, unit_of_instance):
    """The unit whose output drives a wire of a module, through any
    instances that only pass it on."""
    while wire in module["drivers"]:
        instance, port = module["drivers"][wire]
        if instance in unit_of_instance:
            return unit_of_instance[instance]
        child = module["instances"][instance]
        if child not in modules:
            return None
        module = modules[child]
        wire = port
    return None


def unit_of_name(name, level, modules, unit_of_instance):
    """The unit that an instance's hierarchical name places it in, or
    None. A register that flat synthesis named after a wire of its
    parent belongs to the instance that drives the wire."""
    path = name.replace("\\", "").split("$")[0]
    module = modules[level]
    for part in path.split("."):
        base = re.sub(r"\[.*", "", part)
        if base in module["instances"]:
            if base in unit_of_instance:
                return unit_of_instance[base]
            child = module["instances"][base]
            if child not in modules:
                return None
            module = modules[child]
        elif base in module["drivers"]:
            return driving_unit(modules, module, base, unit_of_instance)
    return None


# ---------------------------------------------------------------- units of a database

def signal_nets(inst, inputs):
    for iterm in inst.getITerms():
        if (iterm.isInputSignal() if inputs else iterm.isOutputSignal()):
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL" and net.getITermCount() <= FANOUT_LIMIT + 1:
                yield net


def spread(seeds, unit, backward):
    """Give each cell without a unit the unit of the nearest cell that it
    feeds (backward) or that feeds it (forward)."""
    queue = collections.deque(seeds)
    while queue:
        inst = queue.popleft()
        for net in signal_nets(inst, backward):
            for iterm in net.getITerms():
                other = iterm.getInst()
                if other in unit and unit[other] is None and (iterm.isOutputSignal() if backward else iterm.isInputSignal()):
                    unit[other] = unit[inst]
                    queue.append(other)


def write_units(level, database, out_path, rtl_dir):
    import odb

    if level not in UNITS:
        sys.exit(f"FAIL layout_picture: no units for level {level}")
    if not os.path.isfile(database):
        sys.exit(f"FAIL layout_picture: missing file {database}")
    modules = read_rtl(rtl_dir)
    if level not in modules:
        sys.exit(f"FAIL layout_picture: module {level} not found in {rtl_dir}")
    unit_of_instance = {}
    for label, instances, _ in UNITS[level]:
        for instance in instances:
            if not any(instance in module["instances"] for module in modules.values()):
                sys.exit(f"FAIL layout_picture: instance {instance} of {label} not in the RTL")
            unit_of_instance[instance] = label

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL layout_picture: {database} holds no design")
    scale = 1.0 / block.getDbUnitsPerMicron()

    # names and clock drivers first
    unit = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(PHYSICAL):
            continue
        if master.isBlock():
            macros.append(inst)
            continue
        drives_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None
                           and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
        unit[inst] = CLOCK_UNIT[0] if drives_clock else unit_of_name(inst.getName(), level, modules, unit_of_instance)
    named = [inst for inst, label in unit.items() if label not in (None, CLOCK_UNIT[0])]

    spread(named, unit, backward=True)
    spread([inst for inst, label in unit.items() if label is not None], unit, backward=False)

    boxes = []
    area = collections.Counter()
    cells = collections.Counter()
    for inst in macros:
        label = unit_of_name(inst.getName(), level, modules, unit_of_instance) or OTHER_UNIT[0]
        boxes.append((label, inst.getBBox()))
    for inst, label in unit.items():
        label = label or OTHER_UNIT[0]
        box = inst.getBBox()
        boxes.append((label, box))
        cells[label] += 1
        area[label] += box.getDX() * box.getDY() * scale * scale

    colours = {label: colour for label, _, colour in UNITS[level]}
    colours.update(dict([CLOCK_UNIT, OTHER_UNIT]))
    order = [label for label, _, _ in UNITS[level]] + [CLOCK_UNIT[0], OTHER_UNIT[0]]
    present = {label for label, _ in boxes}
    missing = [label for label, _, _ in UNITS[level] if label not in present]
    if missing:
        sys.exit(f"FAIL layout_picture: no cell of {', '.join(missing)} in {database}")

    die = block.getDieArea()
    with open(out_path, "w") as out:
        out.write(f"die\t{die.xMin() * scale:.3f}\t{die.yMin() * scale:.3f}\t"
                  f"{die.xMax() * scale:.3f}\t{die.yMax() * scale:.3f}\n")
        for label in order:
            if label in present:
                out.write(f"unit\t{label}\t{colours[label]}\n")
        for label, box in boxes:
            out.write(f"box\t{label}\t{box.xMin() * scale:.3f}\t{box.yMin() * scale:.3f}\t"
                      f"{box.xMax() * scale:.3f}\t{box.yMax() * scale:.3f}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    out.write(f"pin\t{box.xMin() * scale:.3f}\t{box.yMin() * scale:.3f}\t"
                              f"{box.xMax() * scale:.3f}\t{box.yMax() * scale:.3f}\n")

    total = sum(area.values())
    print(f"{'unit':<24} {'cells':>7} {'area_um2':>10} {'share':>7}")
    for label in order:
        if cells[label]:
            print(f"{label:<24} {cells[label]:>7} {area[label]:>10.1f} {100 * area[label] / total:>6.1f}%")
    print(f"layout_picture: {out_path} {len(boxes)} boxes, {len(macros)} macros")


# ---------------------------------------------------------------- picture by unit

def draw_units(units_path, png_file, width, title):
    import pya

    if not os.path.isfile(units_path):
        print(f"FAIL layout_picture: missing file {units_path}")
        sys.exit(1)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    colours = {}
    die = None

    def layer_of(name):
        if name not in layers:
            layers[name] = layout.layer(pya.LayerInfo(100 + len(layers), 0, name))
        return layers[name]

    def box_of(values):
        x0, y0, x1, y1 = (float(value) for value in values)
        return pya.DBox(x0, y0, x1, y1)

    for line in open(units_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = box_of(fields[1:5])
        elif fields[0] == "unit":
            colours[fields[1]] = fields[2]
            layer_of(fields[1])
        elif fields[0] == "box" and fields[1] in colours:
            top.shapes(layer_of(fields[1])).insert(box_of(fields[2:6]))
        elif fields[0] == "pin":
            top.shapes(layer_of("pins")).insert(box_of(fields[1:5]))
        else:
            print(f"FAIL layout_picture: unparsed line in {units_path}: {line.strip()}")
            sys.exit(1)
    if die is None or not colours:
        print(f"FAIL layout_picture: {units_path} has no die or no unit")
        sys.exit(1)

    # The outline is widened a little so that edge pins stay visible.
    margin = die.height() * 0.02
    top.shapes(layer_of("outline")).insert(die.enlarged(margin / 4, margin / 4))

    # legend right of the die
    text_height = die.height() / 22
    generator = pya.TextGenerator.default_generator()
    magnification = text_height / (generator.height() * generator.dbu())
    legend_x = die.right + 4 * margin
    legend_y = die.top - text_height
    text_layer = layer_of("text")
    legend_width = 0.0
    lines = ([title] if title else []) + list(colours)
    for number, label in enumerate(lines):
        y = legend_y - number * 1.7 * text_height
        x = legend_x
        if label in colours:
            swatch = pya.DBox(x, y, x + text_height, y + text_height)
            top.shapes(layer_of(label)).insert(swatch)
            x += 1.6 * text_height
        text = generator.text(label, layout.dbu, magnification).moved(round(x / layout.dbu), round(y / layout.dbu))
        top.shapes(text_layer).insert(text)
        legend_width = max(legend_width, text.bbox().right * layout.dbu - legend_x)

    view = pya.LayoutView()
    index = view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.clear_layers()
    styles = [(name, colours[name], 0) for name in colours]
    styles += [("outline", "#404040", 1), ("pins", "#000000", 0), ("text", "#000000", 0)]
    for name, colour, pattern in styles:
        # a layer that no shape asked for (no pins in a cut-out view) is not drawn
        if name not in layers:
            continue
        info = layout.get_info(layers[name])
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    bottom = min(die.bottom, legend_y - (len(lines) - 1) * 1.7 * text_height)
    target = pya.DBox(die.left - margin, bottom - margin, legend_x + legend_width + margin, die.top + margin)
    height = max(1, round(width * target.height() / target.width()))
    view.save_image_with_options(png_file, width, height, 0, 2, 0, target, False)
    print(f"layout_picture: {png_file} {width} x {height}")


# ---------------------------------------------------------------- picture by layer

def draw_layers(def_file, lef_files, png_file, width):
    import pya

    layer_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    for path in [def_file, layer_file] + lef_files:
        if not os.path.isfile(path):
            print(f"FAIL layout_picture: missing file {path}")
            sys.exit(1)

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1

    view = pya.LayoutView()
    index = view.load_layout(os.path.abspath(def_file), options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # SRAMs and hardened blocks are marked on layers of their own so that
    # they stand out from the standard cells.
    memory_layer = layout.layer(pya.LayerInfo(1000, 0, "MEMORY"))
    block_layer = layout.layer(pya.LayerInfo(1001, 0, "BLOCK"))
    for instance in top.each_inst():
        box = instance.bbox()
        if instance.cell.name.startswith("fakeram"):
            top.shapes(memory_layer).insert(box)
        elif box.width() * layout.dbu > 10 and box.height() * layout.dbu > 10:
            top.shapes(block_layer).insert(box)

    # name: frame, fill, dither pattern (0 solid, 1 hollow), bottom first.
    # The M7 to M9 straps cover the whole die, so they are left out.
    styles = {
        "OUTLINE": ("#e6d3a8", "#e6d3a8", 0),
        "M5":      ("#3a6ea5", "#3a6ea5", 0),
        "M6":      ("#b0413e", "#b0413e", 0),
        "M4.PIN":  ("#e07b00", "#e07b00", 0),
        "M5.PIN":  ("#e07b00", "#e07b00", 0),
        "BLOCK":   ("#2b4d7a", "#c4d3e6", 0),
        "MEMORY":  ("#1f5e3a", "#7fb08f", 0),
    }

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.clear_layers()
    for name, (frame, fill, pattern) in styles.items():
        found = [info for info in (layout.get_info(i) for i in layout.layer_indexes()) if info.name == name]
        if not found:
            continue
        properties = pya.LayerPropertiesNode()
        info = found[0]
        layer_name = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
        properties.source = f"{layer_name}@{index + 1}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.transparent = name in ("M5", "M6")
        view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png_file, width, height)
    print(f"layout_picture: {png_file} {width} x {height}")


# ---------------------------------------------------------------- main

# KLayout passes its -rd values as globals. OpenROAD's Python may import
# pya as well, so the arguments tell the two uses apart.
if "units" in globals():
    draw_units(globals()["units"], globals().get("png", ""), int(globals().get("width", "800")),
               globals().get("title", ""))
elif "def" in globals():
    draw_layers(globals()["def"], globals().get("lefs", "").split(), globals().get("png", ""),
                int(globals().get("width", "800")))
elif len(sys.argv) in (4, 5):
    write_units(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "rtl")
else:
    sys.exit("FAIL layout_picture: give -rd units or -rd def to KLayout, or LEVEL DB UNITS_FILE [RTL_DIR]")
