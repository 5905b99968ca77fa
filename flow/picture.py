import os
import re

import pya

# MASTER SIZES
sizes = {}
for path in [os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# PLACED INSTANCES AND BLOCKAGES
text = open(layout_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_numbers = [float(n) / units for n in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
placed = re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M)
# Hard placement blockages only, the keep-out and its halo
blockages = re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)

# CELL DENSITY
# Standard cells are drawn as their area share in 20 um bins, so the picture
# shows where the logic sits rather than thousands of outlines.
bin_um = 20.0
columns = int(die_numbers[2] / bin_um) + 1
rows = int(die_numbers[3] / bin_um) + 1
density = [[0.0] * columns for _ in range(rows)]
macros = []
for master, x, y, orientation in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    if master.startswith("RM_"):
        macros.append((left, bottom, left + width, bottom + height))
        continue
    column = min(columns - 1, int((left + width / 2) / bin_um))
    row = min(rows - 1, int((bottom + height / 2) / bin_um))
    density[row][column] += width * height

# DRAWING
picture_layout = pya.Layout()
picture_layout.dbu = 0.001
cell = picture_layout.create_cell("picture")
levels = [picture_layout.layer(level, 0) for level in range(5)]
macro_layer = picture_layout.layer(10, 0)
outline_layer = picture_layout.layer(11, 0)
blockage_layer = picture_layout.layer(12, 0)

cell.shapes(outline_layer).insert(pya.DBox(*die_numbers))
for box in macros:
    cell.shapes(macro_layer).insert(pya.DBox(*box))
for box in blockages:
    cell.shapes(blockage_layer).insert(pya.DBox(*[float(n) / units for n in box]))

bin_area = bin_um * bin_um
for row in range(rows):
    for column in range(columns):
        share = density[row][column] / bin_area
        if share <= 0.02:
            continue
        level = min(4, int(share * 5))
        x = column * bin_um
        y = row * bin_um
        cell.shapes(levels[level]).insert(pya.DBox(x, y, x + bin_um, y + bin_um))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture_layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

colours = ["#f2e394", "#f2c45a", "#e8903a", "#d0542a", "#9e1f1f"]
for level, colour in enumerate(colours):
    props = pya.LayerPropertiesNode()
    props.source = f"{level}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source_layer, fill, frame, pattern in (("10/0", 0x5b7fb5, 0x1f3f75, 0), ("11/0", 0xffffff, 0x000000, 1), ("12/0", 0xbbbbbb, 0x555555, 2)):
    props = pya.LayerPropertiesNode()
    props.source = source_layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 2
    view.insert_layer(view.end_layers(), props)

# The picture stands as the die does
view.max_hier()
view.zoom_fit()
if die_numbers[2] - die_numbers[0] >= die_numbers[3] - die_numbers[1]:
    view.save_image(picture, 1000, 790)
else:
    view.save_image(picture, 790, 1000)
