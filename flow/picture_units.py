import os
import re

import pya

# UNITS
# Clock tree cells first, then the units in the order of UNIT_PATTERNS, where
# the first pattern that matches a cell's name wins, then the rest.
units = [pair.split("=", 1) for pair in os.environ["UNIT_PATTERNS"].split()]
classes = ["clock tree"] + [name for name, _ in units] + ["rest"]
colours = {
    "clock tree": 0x000000,
    "u_sample": 0x8c564b,
    "u_acq": 0x1f77b4,
    "u_trk": 0x2ca02c,
    "u_le.u_rf": 0xd62728,
    "u_le": 0xff9896,
    "u_ctrl": 0x9467bd,
    "spares": 0xff7f0e,
    "rest": 0xc7c7c7,
}
missing = [name for name in classes if name not in colours]
if missing:
    raise RuntimeError(f"no colour for the units {missing}")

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

# LAYOUT
text = open(layout_def).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(n) / units_per_um for n in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.M)
# Hard placement blockages only: the keep-out and its halo. Partial ones only
# guide global placement.
blockages = re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)

# CLOCK TREE CELLS
# Buffers and inverters that drive a clock net
clock_cells = set()
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
for entry in nets.split("\n    - ")[1:]:
    head = entry.split("+", 1)
    if len(head) < 2 or "+ USE CLOCK" not in entry:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
        if pin in ("X", "Y"):
            clock_cells.add(inst)

# DRAWING
picture_layout = pya.Layout()
picture_layout.dbu = 0.001
cell = picture_layout.create_cell("picture")
layers = {name: picture_layout.layer(index, 0) for index, name in enumerate(classes)}
macro_layer = picture_layout.layer(20, 0)
outline_layer = picture_layout.layer(21, 0)
keepout_layer = picture_layout.layer(22, 0)
text_layer = picture_layout.layer(23, 0)

counts = {name: 0 for name in classes}
for name, master, x, y, orientation in placed:
    if master not in sizes or re.match(r"sg13g2_(fill|decap)", master):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units_per_um, float(y) / units_per_um
    box = pya.DBox(left, bottom, left + width, bottom + height)
    if master.startswith("RM_"):
        cell.shapes(macro_layer).insert(box)
        continue
    plain = name.replace("\\", "")
    unit = "clock tree" if name in clock_cells and re.match(r"sg13g2_(buf|inv)_", master) else \
        next((unit for unit, pattern in units if re.search(pattern, plain)), "rest")
    cell.shapes(layers[unit]).insert(box)
    counts[unit] += 1

cell.shapes(outline_layer).insert(pya.DBox(*die))
for box in blockages:
    cell.shapes(keepout_layer).insert(pya.DBox(*[float(n) / units_per_um for n in box]))

# LEGEND
# Right of the die, one swatch a class with its cell count
size = 36.0
left = die[2] + 60.0
top = die[3] - 30.0
cell.shapes(text_layer).insert(pya.DText(label, pya.DTrans(left, top + 20.0), size, 0))
for index, name in enumerate(classes + ["SRAM macro", "keep-out and halo"]):
    y = top - (index + 1) * 1.8 * size
    layer = layers.get(name, macro_layer if name == "SRAM macro" else keepout_layer)
    cell.shapes(layer).insert(pya.DBox(left, y, left + size, y + size))
    caption = f"{name} ({counts[name]})" if name in counts else name
    cell.shapes(text_layer).insert(pya.DText(caption, pya.DTrans(left + 1.6 * size, y + 0.15 * size), size, 0))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture_layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(size))

for name in classes:
    props = pya.LayerPropertiesNode()
    props.source = f"{classes.index(name)}/0"
    props.fill_color = props.frame_color = colours[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, frame, pattern, width in (("20/0", 0x1f3f75, 1, 2), ("21/0", 0x000000, 1, 1), ("22/0", 0x555555, 5, 2)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "23/0"
props.text_color = props.frame_color = props.fill_color = 0x000000
view.insert_layer(view.end_layers(), props)

# A portrait die keeps the legend beside it in a squarer picture
view.max_hier()
frame = pya.DBox(die[0] - 20.0, die[1] - 20.0, die[2] + 620.0, die[3] + 60.0)
view.zoom_box(frame)
if die[2] - die[0] >= die[3] - die[1]:
    view.save_image(picture, 1200, 750)
else:
    view.save_image(picture, 1000, round(1000 * frame.height() / frame.width()))
print("PICTURE " + ", ".join(f"{name} {count}" for name, count in counts.items()))
