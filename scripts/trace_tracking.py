import os
import re
import sys
from collections import defaultdict

import odb

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MACRO_PLACE_HALO", "TRACE_UNIT", "TRACE_BANKS",
            "TRACE_BAND", "TRACE_CODE_MEMORY", "TRACE_SNAPSHOT"]
UNIT = re.compile(r"^(u_[a-z_]+)[./]")
MODULE = re.compile(r"^(u_[a-z_]+)[./](u_[a-z0-9_]+)[./]")
CHAIN_PART = re.compile(r"^u_trk[./](u_chain_[0-9]+)[./](u_[a-z_]+)[./]")
CHAIN = re.compile(r"^u_trk[./](u_chain_[0-9]+)[./]")
FEEDTHROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate[0-9a-z]*)_")
INDEX = re.compile(r"(\\?\[[0-9]+\\?\])+$")

# Reset and scan enable pins sit on trees that the flow builds by location,
# and scan data pins on chains stitched by location. Clock nets are left out
# whole, by their type or their pins, since they are typed only once the
# clock tree is built.
CLOCK_PINS = {"CLK", "A_CLK"}
TREE_PINS = {"RESET_B", "SCE"}
SCAN_PIN = "SCD"

PLACES = [("band", "above sums"), ("below code", "below code"), ("elsewhere", "elsewhere")]
ROWS = 24


def load(def_file, settings):
    if not os.path.isfile(def_file):
        raise RuntimeError(f"no layout {def_file}")
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    return chip.getBlock()


def clean(name):
    return name.replace("\\", "")


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def span(points):
    if len(points) < 2:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def is_signal(iterm):
    return iterm.getMTerm().getSigType() not in ("POWER", "GROUND")


def tracking_part(name):
    match = CHAIN_PART.match(name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    match = CHAIN.match(name)
    if match:
        return f"{match.group(1)} own logic"
    match = MODULE.match(name)
    return match.group(2) if match else "u_trk own logic"


def module_of(name):
    match = MODULE.match(name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    match = UNIT.match(name)
    return f"{match.group(1)} own logic" if match else None


class Layout:
    def __init__(self, block, settings):
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        macros = {clean(inst.getName()): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}

        def boxes(pattern):
            return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for name, box in sorted(macros.items()) if re.match(pattern, name)]

        banks = boxes(settings["TRACE_BANKS"])
        codes = boxes(settings["TRACE_CODE_MEMORY"])
        snapshots = boxes(settings["TRACE_SNAPSHOT"])
        if not banks or len(codes) != 1 or len(snapshots) != 1:
            raise RuntimeError(f"found {len(banks)} sum banks, {len(codes)} code memories and {len(snapshots)} "
                               f"snapshot memories")
        halo = round(float(settings["MACRO_PLACE_HALO"]) * self.dbu)

        # The area below the code memory runs from it to the core edge that
        # it is flush with, down to the SRAMs beneath it. It is tested first,
        # since the band reaches under the code memory's end above the banks.
        code = codes[0]
        if code[2] == core.xMax():
            low, high = code[0], core.xMax()
        else:
            low, high = core.xMin(), code[2]
        beneath = [box[3] for box in banks + snapshots if box[3] <= code[1] and box[0] < high and low < box[2]]
        self.below_code = (low, max(beneath, default=core.yMin()) + halo, high, code[1] - halo)
        top = max(box[3] for box in banks) + halo
        self.band = (min(box[0] for box in banks), top, max(box[2] for box in banks),
                     top + round(float(settings["TRACE_BAND"]) * self.dbu))

    def place_of(self, point):
        if inside(point, self.below_code):
            return "below code"
        if inside(point, self.band):
            return "band"
        return "elsewhere"

    def um(self, value):
        return value / self.dbu

    def box_text(self, box):
        return "(" + ", ".join(f"{self.um(value):.0f}" for value in box) + ")"

    def point_text(self, points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return f"({self.um(sum(xs) / len(xs)):.0f}, {self.um(sum(ys) / len(ys)):.0f})"


def logical_nets(block):
    """Nets but clocks joined through the buffers, inverters and delay cells
    that the layout added, which carry no unit's name, each as the list of
    its nets."""
    parent = {}

    def root(net_id):
        parent.setdefault(net_id, net_id)
        while parent[net_id] != net_id:
            parent[net_id] = parent[parent[net_id]]
            net_id = parent[net_id]
        return net_id

    for inst in block.getInsts():
        if UNIT.match(inst.getName()) or not FEEDTHROUGH.match(inst.getMaster().getName()):
            continue
        ids = [iterm.getNet().getId() for iterm in inst.getITerms()
               if is_signal(iterm) and iterm.getNet() is not None]
        for net_id in ids[1:]:
            parent[root(net_id)] = root(ids[0])
    groups = defaultdict(list)
    clocks = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        groups[root(net.getId())].append(net)
        if net.getSigType() == "CLOCK" or any(iterm.getMTerm().getName() in CLOCK_PINS for iterm in net.getITerms()):
            clocks.add(root(net.getId()))
    return [nets for key, nets in groups.items() if key not in clocks]


def read_guides(guide_file):
    """Global-route wire by net. A guide box covers its wire plus one gcell,
    the size of the smallest box."""
    if not os.path.isfile(guide_file):
        raise RuntimeError(f"no guides {guide_file}")
    boxes = defaultdict(list)
    name = None
    with open(guide_file) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif len(words) == 5 and name is not None and all(word.isdigit() for word in words[:4]):
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                boxes[name].append((x1 - x0, y1 - y0))
            elif words not in (["("], [")"]):
                raise RuntimeError(f"{guide_file} line {number} is not read: {line.strip()!r}")
    if not boxes:
        raise RuntimeError(f"no guides in {guide_file}")
    gcell = min(min(box) for shapes in boxes.values() for box in shapes)
    return {name: sum(max(box) - gcell for box in shapes) for name, shapes in boxes.items()}


def net_wire(nets, routes):
    """Half-perimeter of each net, or its global route where guides are given."""
    if routes is None:
        wire = 0
        for net in nets:
            points = [centre(iterm.getBBox()) for iterm in net.getITerms()]
            points += [centre(bpin.getBBox()) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
            wire += span(points)
        return wire, 0
    wire = 0
    missing = 0
    for net in nets:
        if net.getName() in routes:
            wire += routes[net.getName()]
        elif len(net.getITerms()) + len(net.getBTerms()) > 1:
            missing += 1
    return wire, missing


class End:
    """One pin of a logical net: what it belongs to and where it lies."""

    def __init__(self, kind, label, point, output, part=None, place=None):
        self.kind = kind
        self.label = label
        self.point = point
        self.output = output
        self.part = part
        self.place = place

    def far_label(self):
        return f"u_trk.{self.part} ({self.place})" if self.kind == "tracking" else self.label


def ends_of(nets, unit, places):
    ends = []
    for net in nets:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            name = clean(inst.getName())
            if not UNIT.match(name) and FEEDTHROUGH.match(master.getName()):
                continue
            if pin in TREE_PINS or not is_signal(iterm):
                continue
            point = centre(iterm.getBBox())
            output = iterm.isOutputSignal()
            if pin == SCAN_PIN:
                ends.append(End("scan", "scan chain", point, output))
            elif master.isBlock():
                ends.append(End("macro", f"macro {name}", point, output))
            elif unit.match(name):
                ends.append(End("tracking", "u_trk", point, output, tracking_part(name), places[inst.getId()]))
            elif module_of(name):
                ends.append(End("unit", module_of(name), point, output))
            else:
                ends.append(End("layout", "cells the layout added", point, output))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                ends.append(End("port", "port " + INDEX.sub("", bterm.getName()), centre(bpin.getBBox()),
                                bterm.getIoType() == "INPUT"))
                break
    return ends


def add(rows, key, wire, points):
    row = rows[key]
    row["nets"] += 1
    row["wire"] += wire
    row["far"].extend(points)


def new_rows():
    return defaultdict(lambda: {"nets": 0, "wire": 0, "far": []})


def table(layout, title, rows):
    print()
    print(title)
    print(f"{'cells':24} {'far end':40} {'nets':>6} {'wire um':>10} {'um/net':>7}  far end at (um)")
    ranked = sorted(rows.items(), key=lambda item: -item[1]["wire"])
    for (part, label), row in ranked[:ROWS]:
        print(f"{part:24} {label:40} {row['nets']:6d} {layout.um(row['wire']):10,.0f} "
              f"{layout.um(row['wire']) / row['nets']:7.0f}  {layout.point_text(row['far'])}")
    if len(ranked) > ROWS:
        nets = sum(row["nets"] for _, row in ranked[ROWS:])
        wire = sum(row["wire"] for _, row in ranked[ROWS:])
        print(f"{f'{len(ranked) - ROWS} more rows':65} {nets:6d} {layout.um(wire):10,.0f}")


def trace(def_file, guide_file, settings):
    block = load(def_file, settings)
    layout = Layout(block, settings)
    unit = re.compile(settings["TRACE_UNIT"])
    routes = read_guides(guide_file) if guide_file else None
    kind = "global route" if routes is not None else "half-perimeter"
    print(f"layout: {def_file}" + (f", guides {guide_file}" if guide_file else ""))
    print(f"band above the sum banks: {layout.box_text(layout.band)} um")
    print(f"below the code memory: {layout.box_text(layout.below_code)} um")

    # CELLS BY PART AND PLACE
    places = {}
    counts = defaultdict(lambda: defaultdict(int))
    points = defaultdict(list)
    for inst in block.getInsts():
        name = clean(inst.getName())
        if not unit.match(name):
            continue
        point = centre(inst.getBBox())
        places[inst.getId()] = layout.place_of(point)
        part = tracking_part(name)
        counts[part][places[inst.getId()]] += 1
        points[part].append(point)
    if not places:
        raise RuntimeError(f"no cells match {settings['TRACE_UNIT']}")
    print()
    print(f"{'tracking cells':30} " + " ".join(f"{title:>10}" for _, title in PLACES) + f" {'all':>6}  centre (um)")
    totals = defaultdict(int)
    for part in sorted(counts):
        for place, _ in PLACES:
            totals[place] += counts[part][place]
        print(f"{part:30} " + " ".join(f"{counts[part][place]:10d}" for place, _ in PLACES)
              + f" {len(points[part]):6d}  {layout.point_text(points[part])}")
    print(f"{'all':30} " + " ".join(f"{totals[place]:10d}" for place, _ in PLACES) + f" {len(places):6d}")

    # NETS
    inputs, outputs, borders = new_rows(), new_rows(), new_rows()
    design_wire = tracking_wire = band_wire = border_wire = 0
    tracking_nets = band_nets = border_nets = missing = 0
    for nets in logical_nets(block):
        wire, unrouted = net_wire(nets, routes)
        missing += unrouted
        design_wire += wire
        ends = ends_of(nets, unit, places)
        if not any(end.kind == "tracking" for end in ends):
            continue
        tracking_nets += 1
        tracking_wire += wire

        # Tracking's nets to the rest, filed under each far end
        others = defaultdict(list)
        for end in ends:
            if end.kind not in ("tracking", "scan"):
                others[end.label].append(end.point)
        for label, far in others.items():
            add(borders, ("u_trk", label), wire, far)
        if others:
            border_nets += 1
            border_wire += wire

        # Nets that leave the band: one coming in is filed under its driver,
        # one going out under each kind of far load
        banded = [end for end in ends if end.kind == "tracking" and end.place == "band"]
        far = [end for end in ends if end not in banded]
        if not banded or not far:
            continue
        band_nets += 1
        band_wire += wire
        drivers = [end for end in ends if end.output]
        rows, chosen = (inputs, drivers[:1]) if drivers and drivers[0] in far else \
            (outputs, [end for end in far if not end.output])
        parts = {end.part for end in banded}
        part = parts.pop() if len(parts) == 1 else "several parts"
        labels = defaultdict(list)
        for end in chosen:
            labels[end.far_label()].append(end.point)
        for label, far_points in labels.items():
            add(rows, (part, label), wire, far_points)
    if missing:
        raise RuntimeError(f"{missing} nets of more than one pin have no guide in {guide_file}")

    table(layout, f"Nets into the band by driver, {kind}", inputs)
    table(layout, f"Nets out of the band by far load, a net in each row of its loads, {kind}", outputs)
    table(layout, f"Tracking's nets to other units, macros and ports, a net in each row of its far ends, {kind}",
          borders)
    print()
    print(f"nets leaving the band: {band_nets:,}, {layout.um(band_wire):,.0f} um")
    print(f"tracking's nets to the rest: {border_nets:,}, {layout.um(border_wire):,.0f} um")
    print(f"TRACKING TRACE: {totals['band']:,} of {len(places):,} tracking cells above the sum banks, "
          f"{totals['below code']:,} below the code memory; {kind} of tracking's {tracking_nets:,} nets "
          f"{layout.um(tracking_wire):,.0f} um, of all nets but clocks {layout.um(design_wire):,.0f} um")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    missing = [name for name in SETTINGS if not os.environ.get(name)]
    if missing:
        print(f"TRACKING TRACE FAIL: settings missing from the environment: {missing}")
        return 1
    settings = {name: os.environ[name] for name in SETTINGS}
    if len(arguments) not in (1, 2):
        print("usage: openroad -python -exit scripts/trace_tracking.py LAYOUT.def [GUIDES]")
        return 1
    try:
        trace(arguments[0], arguments[1] if len(arguments) == 2 else None, settings)
    except Exception as error:
        print(f"TRACKING TRACE FAIL: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
