"""Picture of where the decap cells and the spare clusters lie in a routed DEF.

Usage: picture_spares.py LAYOUT.def PICTURE.png LEF [LEF ...]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture, *lef_paths = sys.argv[1:]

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

# Outline and placed components
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("picture_spares: no COMPONENTS section in " + def_path)
component = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["outline", "macro", "decap", "spare"], 1)}
thickness = 2 * units
outline = db.Region(db.Box(*die)) - db.Region(db.Box(die[0] + thickness, die[1] + thickness, die[2] - thickness, die[3] - thickness))
top.shapes(layers["outline"]).insert(outline)
counts = {"macro": 0, "decap": 0, "spare": 0}
for name, master, x, y, orient in component.findall(section.group(1)):
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith("decap_"):
        kind = "decap"
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        continue
    if master not in sizes:
        sys.exit("picture_spares: no LEF size for " + master)
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    # A spare cell is a few microns wide, so it is drawn larger to be seen at this scale.
    if kind == "spare":
        box = box.enlarged(4 * units, 4 * units)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
if counts["macro"] == 0 or counts["decap"] == 0 or counts["spare"] == 0:
    sys.exit("picture_spares: found %(macro)d macros, %(decap)d decap and %(spare)d spare cells" % counts)

# Drawing: macros grey, decap cells blue, spare cells red, on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, colour in [("outline", 0x000000), ("macro", 0xb0b0b0), ("decap", 0x2060d0), ("spare", 0xe02020)]:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[kind]).layer, index + 1)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, int(900 * (die[3] - die[1]) / (die[2] - die[0])))
print("picture_spares: %(macro)d macros, %(decap)d decap cells, %(spare)d spare cells drawn" % counts)
