# ==============================================================================
# stage_picture.py
# Placed tile with one stage's registers and the spares
# ==============================================================================

# Run as klayout -zz -r flow/tile/stage_picture.py with LAYOUT_DEF, CELL_LEFS,
# STAGE_PATTERN (a regular expression on instance names) and PICTURE set.
# Every placed cell is drawn as its outline: the stage's registers in red,
# spare cells in blue, the rest in grey.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sizes = {}
for path in os.environ["CELL_LEFS"].split():
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("STAGE PICTURE FAIL: no cell sizes in CELL_LEFS")

stage = re.compile(os.environ["STAGE_PATTERN"])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("other", "stage", "spare"), 1)}

units = 1000.0
counts = {name: 0 for name in layers}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(os.environ["LAYOUT_DEF"]) as layout_def:
    inside = False
    for line in layout_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = component.match(line) if inside else None
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        kind = "spare" if name.startswith("spare_c") else "stage" if stage.search(name) else "other"
        left = int(x) / units
        bottom = int(y) / units
        top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
        counts[kind] += 1
if counts["stage"] == 0 or counts["spare"] == 0:
    sys.exit(f"STAGE PICTURE FAIL: nothing to draw, {counts}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, colour in (("other", 0xc8c8c8), ("stage", 0xd01010), ("spare", 0x1040d0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 900, 600)
print(f"STAGE PICTURE: {counts['stage']} stage registers, {counts['spare']} spare cells, "
      f"{counts['other']} other cells in {os.environ['PICTURE']}")
