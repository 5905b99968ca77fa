import re

import pya

# The kit's layer colours, without text and grid, at README size
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# SPARE GROUPS
# Each group's cells are too small to see at this size, so a frame 10 um
# outside the group marks it.
if globals().get("spare_def"):
    text = open(spare_def).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    for group, x, y in re.findall(r"^\s*- (spare_\d+)_\S+ \S+.*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M):
        groups.setdefault(group, []).append((float(x) / units, float(y) / units))
    if not groups:
        raise RuntimeError(f"no spare groups in {spare_def}")
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(1000, 0)
    for points in groups.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = pya.DBox(min(xs) - 10, min(ys) - 10, max(xs) + 40, max(ys) + 14)
        top.shapes(marker).insert(pya.DPolygon(box).round_corners(0, 0, 4))
    props = pya.LayerPropertiesNode()
    props.source = "1000/0"
    props.frame_color = 0xff00ff
    props.fill_color = 0xff00ff
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)
    print(f"PICTURE spare groups marked: {len(groups)}")

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 790)
