import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: eco_picture.py ECO_DEF START_DEF ECO_CELLS REMOVED PNG
# The die with its SRAMs, every placed cell in light grey, the cells that the
# ECO added in red and the places of the cells that it removed in blue. Each
# marked cell is drawn as a square of 12 um, since the cells themselves are a
# few microns wide at a die of over 1 mm.
if len(sys.argv) != 6:
    sys.exit("usage: eco_picture.py ECO_DEF START_DEF ECO_CELLS REMOVED PNG")
eco_def, start_def, eco_cells, removed_cells, png_file = sys.argv[1:]
MARK_UM = 12.0


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        placed[name.replace("\\", "")] = (master, int(x), int(y))
    return units, die, placed


def names(path):
    return {line.split()[0].replace("\\", "") for line in open(path) if line.strip()}


units, die, placed = components(eco_def)
_, _, start_placed = components(start_def)
added = names(eco_cells)
removed = names(removed_cells)

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("picture")
canvas.shapes(picture.layer(1, 0)).insert(db.Box(*die))
half = int(MARK_UM * units / 2)
marked = {"added": 0, "removed": 0}
for name, (master, x, y) in placed.items():
    if master.startswith("RM_IHPSG13"):
        macro = db.Box(x, y, x + 1, y + 1)
        canvas.shapes(picture.layer(1000, 0)).insert(macro)
    elif name in added:
        canvas.shapes(picture.layer(3, 0)).insert(db.Box(x - half, y - half, x + half, y + half))
        marked["added"] += 1
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        canvas.shapes(picture.layer(2, 0)).insert(db.Box(x, y, x + units, y + 4 * units))
for name in removed:
    if name in start_placed:
        _, x, y = start_placed[name]
        canvas.shapes(picture.layer(4, 0)).insert(db.Box(x - half, y - half, x + half, y + half))
        marked["removed"] += 1

# SRAM OUTLINES
# The DEF gives only the origin, so the outline comes from the macro's LEF size.
sizes = {}
sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
for name in os.listdir(sram_dir):
    text = open(os.path.join(sram_dir, name)).read()
    found = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if found:
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
layer = picture.layer(1000, 0)
canvas.shapes(layer).clear()
macros = 0
for name, (master, x, y) in placed.items():
    if master in sizes:
        width, height = sizes[master]
        canvas.shapes(layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        macros += 1
if macros != 6 or marked["added"] == 0:
    sys.exit(f"eco_picture: {macros} SRAMs and {marked['added']} ECO cells found, 6 SRAMs and some cells expected")
picture_file = png_file + ".gds"
picture.write(picture_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.clear_layers()
styles = [
    ("1/0", 0xffffff, 0x000000, 1),
    ("1000/0", 0xf0e0a0, 0x806020, 0),
    ("2/0", 0xd8d8d8, 0xd8d8d8, 0),
    ("4/0", 0x3060c0, 0x3060c0, 0),
    ("3/0", 0xd02020, 0xd02020, 0),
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
print(f"eco_picture: {png_file}, {marked['added']} cells added, {marked['removed']} removed")
