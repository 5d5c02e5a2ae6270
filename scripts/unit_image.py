import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# UNITS BY REGISTER NAME
# Flat synthesis keeps the hierarchy only in register names, so registers
# carry their unit's colour and logic cells are drawn grey.
units = [
    ("input buffer", r"u_in_buf\.", "#1f77b4"),
    ("forward path", r"u_fwd\.", "#17becf"),
    ("classifier", r"u_classify\.", "#2ca02c"),
    ("difference generator", r"u_diff\.", "#bcbd22"),
    ("MAC lanes", r"g_lane\[", "#ff7f0e"),
    ("block sums", r"u_blocksum\.", "#8c564b"),
    ("statistics slice 0", r"u_stats\.(g_slice\[0\]|write_word\[([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\])", "#d62728"),
    ("statistics slice 1", r"u_stats\.(g_slice\[1\]|write_word\[(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5])\])", "#e377c2"),
    ("statistics slice 2", r"u_stats\.(g_slice\[2\]|write_word\[(25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])\])", "#9467bd"),
    ("statistics slice 3", r"u_stats\.(g_slice\[3\]|write_word\[(38[4-9]|39[0-9]|4[0-9][0-9]|50[0-9]|51[01])\])", "#7f3f00"),
    ("statistics control", r"u_stats\.", "#ff9896"),
    ("solver", r"u_solver\.", "#006400"),
    ("register port", r"u_regs\.", "#000080"),
]
patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in units]
register = re.compile(r"^(SDF|DFF|ICG|DLL|DHL)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(units)}
logic_layer = layout.layer(100, 0, "logic")
macro_layer = layout.layer(101, 0, "macro")
die_layer = layout.layer(102, 0, "die")

counts = {name: 0 for name, _, _ in units}
with open(cells_file) as handle:
    for line in handle:
        name, master, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if name == "die":
            top.shapes(die_layer).insert(box)
            continue
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        layer = logic_layer
        if register.match(master):
            for unit, pattern, _ in patterns:
                if pattern.match(name):
                    layer = layers[unit]
                    counts[unit] += 1
                    break
        top.shapes(layer).insert(box)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [("die", "#000000", False), ("macro", "#4a6fa5", True), ("logic", "#d0d0d0", True)]
styles += [(name, colour, True) for name, _, colour in units]
for name, colour, filled in styles:
    info = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name][0]
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image_file, width, height, 0, 0, 0, box, False)
for name, _, colour in units:
    print(f"{colour} {name}: {counts[name]} registers")
print(f"wrote {image_file} ({width} x {height})")
