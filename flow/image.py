import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
# An optional third argument, x1,y1,x2,y2 in um, draws only that window, and
# a fourth, comma-separated instance name prefixes, marks those cells.
window = [float(value) for value in sys.argv[3].split(",")] if len(sys.argv) > 3 else None
marked = tuple(sys.argv[4].split(",")) if len(sys.argv) > 4 else ()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x34.lef",
    )
]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_routing = True
config.instance_property_name = 1
config.produce_special_routing = True

layout = db.Layout()
layout.read(def_file, options)

# The picture is drawn from a flat copy without instances: standard cells
# and macros become boxes on layers of their own. Fill cells are left out, or
# they would hide the logic in a routed layout.
top = layout.top_cell()
picture = db.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
macros = picture.layer(db.LayerInfo(100, 0, "MACROS"))
cells = picture.layer(db.LayerInfo(101, 0, "CELLS"))
marks = picture.layer(db.LayerInfo(102, 0, "MARKED"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "FILLER")):
        continue
    target = macros if name.startswith("fakeram") else cells
    if marked and str(instance.property(1)).startswith(marked):
        target = marks
    picture_top.shapes(target).insert(instance.bbox())
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in ("M4.PIN", "M5.PIN", "REGIONS", "M9"):
        picture_top.shapes(picture.layer(info)).insert(top.shapes(index))
layout = picture

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Pins, the arbitration region, macros, standard cells and the M9 straps.
shown = [
    ("CELLS", 0xb7c4d4, 0),
    ("MACROS", 0x4a5568, 0),
    ("MARKED", 0x2ca02c, 0),
    ("M9", 0xe08a2c, 1),
    ("REGIONS", 0x7b3fa0, 1),
    ("M4.PIN", 0xd62728, 0),
    ("M5.PIN", 0xd62728, 0),
]
view.clear_layers()
for name, color, pattern in shown:
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        raise SystemExit(f"no layer {name} in {def_file}")
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

if window:
    x1, y1, x2, y2 = window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(png_file, round(540 * (x2 - x1) / (y2 - y1)), 540)
else:
    view.zoom_fit()
    view.save_image(png_file, 900, 540)
