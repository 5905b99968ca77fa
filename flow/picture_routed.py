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

    # Groups whose cells an ECO's edit list uses get a heavier frame
    if globals().get("eco_edits"):
        used = set()
        for line in open(eco_edits):
            words = line.split("#")[0].split()
            if len(words) >= 3 and words[0] in ("connect", "disconnect"):
                match = re.match(r"(spare_\d+)_", words[1])
                if not match or match.group(1) not in groups:
                    raise RuntimeError(f"{eco_edits}: {words[1]} is no spare cell of {spare_def}")
                used.add(match.group(1))
        if not used:
            raise RuntimeError(f"{eco_edits} uses no spare cell")
        used_marker = layout.layer(1001, 0)
        for group in sorted(used):
            xs = [x for x, _ in groups[group]]
            ys = [y for _, y in groups[group]]
            box = pya.DBox(min(xs) - 25, min(ys) - 25, max(xs) + 55, max(ys) + 29)
            top.shapes(used_marker).insert(pya.DPolygon(box).round_corners(0, 0, 4))
        props = pya.LayerPropertiesNode()
        props.source = "1001/0"
        props.frame_color = 0x00a000
        props.fill_color = 0x00a000
        props.dither_pattern = 0
        props.width = 3
        view.insert_layer(view.end_layers(), props)
        print(f"PICTURE spare groups in use marked: {', '.join(sorted(used))}")

# The picture stands as the die does
view.max_hier()
view.zoom_fit()
outline = view.cellview(0).cell.dbbox()
if outline.width() >= outline.height():
    view.save_image(picture, 1000, 790)
else:
    view.save_image(picture, 790, 1000)
