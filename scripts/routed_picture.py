"""Picture of the routed layout, drawn from the final GDS.

usage: routed_picture.py GDS PNG

Metal2 to TopMetal1 are drawn with their own colours over the SRAMs' outlines,
so the picture shows the routing's density, the SRAMs' channels and the supply
grid. Metal1 and the cells' inner layers are left out, since at the die's scale
they only grey the core.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: routed_picture.py GDS PNG")
gds_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None:
    sys.exit(f"routed_picture: {gds_file} has no top cell")

# FLAT PICTURE
# The top cell's wires on Metal2 to TopMetal1 are copied into a layout of their
# own with the SRAMs' outlines, so the cells' and SRAMs' insides stay out.
layers = {(10, 0): "Metal2", (30, 0): "Metal3", (50, 0): "Metal4", (67, 0): "Metal5", (126, 0): "TopMetal1"}
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
canvas.shapes(picture.layer(1, 0)).insert(top.bbox())
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(picture.layer(1000, 0)).insert(instance.bbox())
        macros += 1
if macros != 6:
    sys.exit(f"routed_picture: {macros} SRAMs found in {gds_file}, 6 expected")
wires = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in layers:
        shapes = top.shapes(index)
        canvas.shapes(picture.layer(info.layer, info.datatype)).insert(shapes)
        wires += shapes.size()
if wires == 0:
    sys.exit(f"routed_picture: no wires on Metal2 to TopMetal1 in {gds_file}")
picture_file = png_file + ".gds"
picture.write(picture_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.clear_layers()
# GDS layer, fill, frame, dither pattern (0 solid, 1 hollow, 2 and up hatched)
styles = [
    ("1/0", 0xffffff, 0x000000, 1),
    ("1000/0", 0xf0e0a0, 0x806020, 0),
    ("10/0", 0x3060c0, 0x3060c0, 0),
    ("30/0", 0x30a050, 0x30a050, 0),
    ("50/0", 0xc05030, 0xc05030, 0),
    ("67/0", 0x9040b0, 0x9040b0, 0),
    ("126/0", 0x505050, 0x505050, 0),
]
for source_spec, fill, frame, pattern in styles:
    props = lay.LayerPropertiesNode()
    props.source = source_spec + "@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1080)
os.remove(picture_file)
print(f"routed_picture: {png_file} from {gds_file}, {wires} wire shapes")
