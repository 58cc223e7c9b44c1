# ============================================================================
# picture.py
# Layout picture of the top level (klayout -zz)
# ============================================================================

import os
import re

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.instance_property_name = "name"
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1

source = pya.Layout()
source.read(os.environ["PICTURE_DEF"], options)
top = source.top_cell()

# Picture layers, back to front
styles = {
    "fabric":     ("#f6d4d0", True),
    "cells":      ("#9a9a9a", True),
    "forward":    ("#3b6fb6", True),
    "transposed": ("#7aa6dc", True),
    "stash":      ("#4f9d69", True),
    "tile":       ("#e0b25a", True),
    "pins":       ("#c0392b", True),
    "outline":    ("#303030", False),
    "labels":     ("#000000", False),
}
def label(text, box):
    mark = pya.Text(text, box.center().x, box.center().y)
    mark.halign = pya.HAlign.HAlignCenter
    mark.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layer["labels"]).insert(mark)


picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("dfc_core")
layer = {name: picture.layer(number, 0, name) for number, name in enumerate(styles)}

canvas.shapes(layer["outline"]).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("name")
    box = instance.bbox()
    if name is None or box.empty():
        continue
    if master == "fakeram7_256x256":
        kind = "transposed" if "transposed" in name else "forward"
        pair = re.search(r"\[(\d+)", name).group(1)
        canvas.shapes(layer[kind]).insert(box)
        label(("T" if kind == "transposed" else "F") + pair, box)
    elif master == "fakeram_256x64":
        canvas.shapes(layer["stash"]).insert(box)
        label("S" + re.search(r"\[(\d+)", name).group(1), box)
    elif master == "dfc_tile":
        canvas.shapes(layer["tile"]).insert(box)
        label("t" + re.search(r"tile\D*(\d+)", name).group(1), box)
    elif not master.startswith("TAPCELL"):
        canvas.shapes(layer["cells"]).insert(box)

for index in source.layer_indexes():
    info = source.get_info(index).name
    if info == "M7.BLK":
        canvas.shapes(layer["fabric"]).insert(top.shapes(index))
    elif info.endswith(".PIN") and info[:2] in ("M4", "M5"):
        for shape in top.shapes(index).each():
            canvas.shapes(layer["pins"]).insert(shape.bbox().enlarged(1500, 1500))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "12")
view.clear_layers()
for number, (name, (color, filled)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 1000)
