import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LEF AND DEF
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_blockages = True
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False

layout = db.Layout()
layout.read(def_file, options)

# Macros get a filled layer of their own, then the hierarchy is flattened.
top = layout.top_cell()
macro_layer = layout.layer(300, 0, "MACRO")
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())
top.flatten(True)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

# Cells as outlines, macros by their M4 obstruction, then the upper layers.
colours = {
    "OUTLINE": "#b0b0b0",
    "MACRO": "#4a6fa5",
    "PLACEMENT_BLK": "#ff8c00",
    "M4": "#1f77b4",
    "M5": "#2ca02c",
    "M6": "#9467bd",
    "M7": "#d62728",
    "M8": "#8c564b",
    "M9": "#e377c2",
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = info.name or ""
    if key not in colours:
        continue
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colours[key][1:], 16)
    props.frame_color = int(colours[key][1:], 16)
    props.dither_pattern = 0 if key == "MACRO" else 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image_file, width, height, 0, 0, 0, box, False)
print(f"wrote {image_file} ({width} x {height})")
