# ----------------------------------------------------------------------
# layout_picture.py
# Small PNG of a placed DEF in KLayout
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="A.lef B.lef"
#         -rd png=X.png [-rd width=800]

import os
import sys

import pya

def_file = globals().get("def", "")
lef_files = globals().get("lefs", "").split()
png_file = globals().get("png", "")
width = int(globals().get("width", "800"))
layer_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

for path in [def_file, layer_file] + lef_files:
    if not os.path.isfile(path):
        print(f"FAIL layout_picture: missing file {path}")
        sys.exit(1)

# ---------------------------------------------------------------- load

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

# ---------------------------------------------------------------- style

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

# ---------------------------------------------------------------- picture

view.zoom_fit()
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"layout_picture: {png_file} {width} x {height}")
