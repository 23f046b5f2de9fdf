"""Picture of an ECO in a routed DEF: the spare cells that it uses and the wires of the nets that it
routed again, over the macros and the unused spare cells.

Usage: picture_eco.py LAYOUT.def SPARES_USED.txt NETS.txt PICTURE.png LEF [LEF ...]
NETS.txt has a net name first on each line.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, used_path, nets_path, picture, *lef_paths = sys.argv[1:]
used = {line.split()[0] for line in open(used_path) if line.strip()}
routed = {line.split()[0] for line in open(nets_path) if line.strip()}
if not used or not routed:
    sys.exit("picture_eco: no spare cells in %s or no nets in %s" % (used_path, nets_path))

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
            master = None

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
kinds = ["outline", "macro", "spare", "used", "wire"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
thickness = 2 * units
outline = db.Region(db.Box(*die)) - db.Region(db.Box(die[0] + thickness, die[1] + thickness, die[2] - thickness, die[3] - thickness))
top.shapes(layers["outline"]).insert(outline)

# Macros and spare cells. A spare cell is a few microns wide, so it is drawn larger.
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
component = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
counts = {"macro": 0, "spare": 0, "used": 0, "wire": 0}
for name, master, x, y, orient in component.findall(section.group(1)):
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name in used:
        kind = "used"
    elif name.startswith("spare_") and "_tie" not in name:
        kind = "spare"
    else:
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if kind != "macro":
        box = box.enlarged(3 * units, 3 * units)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# Wires of the nets routed again, as lines 2 um wide whatever their layer
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
width = 2 * units
for entry in section.group(1).split(";\n"):
    found = re.match(r"\s*- (\S+)", entry)
    if not found or found.group(1) not in routed:
        continue
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) == 2 and points[0] != points[1]:
            top.shapes(layers["wire"]).insert(db.Path([db.Point(*point) for point in points], width))
            counts["wire"] += 1
if counts["used"] != len(used) or counts["wire"] == 0:
    sys.exit("picture_eco: drew %d of %d spare cells in use and %d wire segments" % (counts["used"], len(used), counts["wire"]))

# Drawing: macros grey, unused spares pink, used spares dark red, wires green, on white, framed on
# the change with a margin
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, colour in [("outline", 0x000000), ("macro", 0xc8c8c8), ("spare", 0xf0a0a0), ("wire", 0x10a030), ("used", 0xa00000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[kind]).layer, index + 1)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = top.bbox_per_layer(layers["used"]) + top.bbox_per_layer(layers["wire"])
frame = frame.enlarged(150 * units, 150 * units) & db.Box(*die)
view.zoom_box(db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
view.save_image(picture, 900, int(900 * frame.height() / frame.width()))
print("picture_eco: %(macro)d macros, %(spare)d unused and %(used)d used spare cells, %(wire)d wire segments drawn" % counts)
