import argparse
import bisect
import csv
import math
import os
import sys

import odb

# Current in amperes
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ["VDD", "VSS"]

# SG13G2 Process Specification Rev. 1.2, section 2.15, for 11 years at 105 C.
# Wires in mA per um of width. Below the narrow width the specification gives
# a fixed current instead, which equals the density times that width.
WIRE_LIMITS = {
    "Metal1": (1.0, 0.36),
    "Metal2": (2.0, 0.3),
    "Metal3": (2.0, 0.3),
    "Metal4": (2.0, 0.3),
    "Metal5": (2.0, 0.3),
    "TopMetal1": (15.0, 0.0),
    "TopMetal2": (16.0, 0.0),
}
# Vias in mA per cut
VIA_LIMITS = {
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

TILE = 20000


def tiles(box):
    for tx in range(box[0] // TILE, box[2] // TILE + 1):
        for ty in range(box[1] // TILE, box[3] // TILE + 1):
            yield tx, ty


class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, box, item):
        for tile in tiles(box):
            self.buckets.setdefault((key,) + tile, []).append((box, item))

    def at(self, key, point):
        x, y = point
        for box, item in self.buckets.get((key, x // TILE, y // TILE), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield box, item

    def near(self, key, point, distance):
        x, y = point
        seen = set()
        for tx in range((x - distance) // TILE, (x + distance) // TILE + 1):
            for ty in range((y - distance) // TILE, (y + distance) // TILE + 1):
                for box, item in self.buckets.get((key, tx, ty), ()):
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= distance and box not in seen:
                        seen.add(box)
                        yield box, item


def rect(r):
    return (r.xMin(), r.yMin(), r.xMax(), r.yMax())


def net_geometry(block, net):
    """Every shape of the net on a routing layer, and every via with its cut
    count, from the supply wires, the cell and macro pins and the block pins."""
    shapes = Index()
    vias = Index()
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes.add(box.getTechLayer().getName(), rect(box), None)
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = 0
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer.getRoutingLevel() == 0:
                    cuts += 1
                else:
                    metal = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                    shapes.add(layer.getName(), metal, None)
            key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias.add(key, rect(box), cuts)
    for iterm in net.getITerms():
        for layer, r in iterm.getGeometries():
            if layer.getRoutingLevel() != 0:
                shapes.add(layer.getName(), rect(r), None)
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.add(box.getTechLayer().getName(), rect(box), None)
    return shapes, vias


def merge_distance(layer, dbu):
    return min(10 * dbu, 10 * max(1, layer.getPitch()))


def contains(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def width(shapes, layer, start, end):
    """A shape that holds the whole segment gives its extent across it.
    Otherwise the narrower end counts, as where a rail meets a pin's tab. A
    slanted segment takes each shape's smaller side."""
    level = start[1] == end[1]
    upright = start[0] == end[0]

    def across(box):
        if level and not upright:
            return box[3] - box[1]
        if upright and not level:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    whole = [across(box) for box, _ in shapes.at(layer, start) if contains(box, end)]
    if whole:
        return max(whole)
    ends = []
    for point in (start, end):
        found = [across(box) for box, _ in shapes.at(layer, point)]
        if not found:
            return None
        ends.append(max(found))
    return min(ends)


class Worst:
    def __init__(self):
        self.rows = 0
        self.over = 0
        self.ratio = -1.0
        self.detail = None

    def add(self, ratio, detail):
        self.rows += 1
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio = ratio
            self.detail = detail


def location(dbu, *points):
    return " - ".join(f"({x / dbu:.3f}, {y / dbu:.3f})" for x, y in points)


def check_net(block, tech, name, path, wires, vias, problems, overs):
    net = block.findNet(name)
    if net is None:
        problems.append(f"{name}: no such net in the layout")
        return 0
    dbu = block.getDbUnitsPerMicron()
    shapes, via_index = net_geometry(block, net)

    def coordinate(text):
        value = float(text)
        if not math.isfinite(value):
            raise ValueError(text)
        return round(value * dbu)

    if not os.path.isfile(path):
        problems.append(f"{name}: no current file {path}")
        return 0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            problems.append(f"{path}: the header is {header}, not {HEADER}")
            return 0
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(row)
                first = (row[0], (coordinate(row[1]), coordinate(row[2])))
                second = (row[3], (coordinate(row[4]), coordinate(row[5])))
                amperes = float(row[6])
                if not math.isfinite(amperes):
                    raise ValueError(row[6])
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line '{','.join(row)}'")
                continue
            rows += 1
            current = abs(amperes) * 1000.0
            layers = [tech.findLayer(first[0]), tech.findLayer(second[0])]
            if None in layers or 0 in [layer.getRoutingLevel() for layer in layers]:
                problems.append(f"{path}:{number}: unknown layer in '{row[0]}' or '{row[3]}'")
                continue

            if first[0] == second[0]:
                if first[0] not in WIRE_LIMITS:
                    problems.append(f"{path}:{number}: no current limit for layer {first[0]}")
                    continue
                across = width(shapes, first[0], first[1], second[1])
                if across is None:
                    problems.append(f"{path}:{number}: no {first[0]} shape of {name} under "
                                    f"{location(dbu, first[1], second[1])}")
                    continue
                density, narrow = WIRE_LIMITS[first[0]]
                limit = density * max(across / dbu, narrow)
                ratio = current / limit
                detail = (name, current, f"{across / dbu:.3f} um", limit, location(dbu, first[1], second[1]))
                wires.setdefault(first[0], Worst()).add(ratio, detail)
                if ratio > 1.0:
                    overs.append((first[0],) + detail + (ratio,))
                continue

            bottom, top = sorted([first, second], key=lambda end: tech.findLayer(end[0]).getRoutingLevel())
            cut = tech.findLayer(bottom[0]).getUpperLayer()
            if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != top[0]:
                problems.append(f"{path}:{number}: {bottom[0]} and {top[0]} are not neighbours")
                continue
            if cut.getName() not in VIA_LIMITS:
                problems.append(f"{path}:{number}: no current limit for layer {cut.getName()}")
                continue
            key = (bottom[0], top[0])
            found = [cuts for point in (top[1], bottom[1]) for _, cuts in via_index.at(key, point)]
            if not found:
                # The solver merges nodes that lie closer than its node pitch
                # on a layer, so both ends of a via can have moved off it by
                # up to that pitch
                reach = [merge_distance(tech.findLayer(end[0]), dbu) for end in (bottom, top)]
                below = {box: cuts for box, cuts in via_index.near(key, bottom[1], reach[0])}
                found = [cuts for box, cuts in via_index.near(key, top[1], reach[1]) if box in below]
            if not found or min(found) < 1:
                problems.append(f"{path}:{number}: no {cut.getName()} via of {name} at "
                                f"{location(dbu, bottom[1], top[1])}")
                continue
            # A via array is one resistor in the solver, so its current is
            # shared out evenly over the cuts. Where two arrays meet the row,
            # the one with fewer cuts is taken.
            cuts = min(found)
            limit = VIA_LIMITS[cut.getName()]
            ratio = current / cuts / limit
            detail = (name, current, f"{cuts} cuts", limit * cuts, location(dbu, bottom[1], top[1]))
            vias.setdefault(cut.getName(), Worst()).add(ratio, detail)
            if ratio > 1.0:
                overs.append((cut.getName(),) + detail + (ratio,))
    if rows == 0:
        problems.append(f"{path}: no segments")
    return rows


def supply_volts(path, problems):
    if not os.path.isfile(path):
        problems.append(f"no voltage file {path}")
        return None
    highest = 0.0
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                highest = max(highest, float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                problems.append(f"{path}:{number}: unparsed line")
                return None
    if highest <= 0.0:
        problems.append(f"{path}: no voltages")
        return None
    return highest


def read_power(path, problems):
    if not os.path.isfile(path):
        problems.append(f"no power file {path}")
        return None
    watts = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                watts[row["instance"]] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                problems.append(f"{path}:{number}: unparsed line")
                return None
    if not watts:
        problems.append(f"{path}: no instances")
        return None
    return watts


def rail_loads(block, net, watts, volts, problems):
    """The current that the cells between two neighbouring via stacks of a
    Metal1 rail draw, in mA, with the rail's width.

    The solver joins the pieces of a cell's supply pin through the pin's node
    without resistance, so a rail segment in the currents can carry less than
    its metal does. With neighbouring stacks at about one voltage, no point of
    a rail carries more than this sum. A cell that reaches past a stack
    counts on both sides, and the pieces of a row's rail between the SRAMs
    are taken as one rail, which only adds load to the spans at the gaps."""
    stacks, rails = {}, {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() == "Metal1":
                    x, y = box.getViaXY()
                    stacks.setdefault(y, []).append(x)
            elif box.getTechLayer().getName() == "Metal1" and box.getDX() > box.getDY():
                y = (box.yMin() + box.yMax()) // 2
                rails[y] = min(rails.get(y, box.getDY()), box.getDY())
    for xs in stacks.values():
        xs.sort()
    levels = sorted(rails)

    loads = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        touched = set()
        for layer, r in iterm.getGeometries():
            if layer.getName() == "Metal1":
                touched.update(levels[bisect.bisect_left(levels, r.yMin()):bisect.bisect_right(levels, r.yMax())])
        name = inst.getName().replace("\\", "")
        if not touched:
            problems.append(f"{net.getName()}: {name} touches no Metal1 rail")
            continue
        if name not in watts:
            problems.append(f"{net.getName()}: no power for {name}")
            continue
        box = inst.getBBox()
        for y in touched:
            xs = stacks.get(y)
            if not xs:
                problems.append(f"{net.getName()}: the rail at y = {y} has no via stack")
                continue
            for span in range(bisect.bisect_right(xs, box.xMin()), bisect.bisect_left(xs, box.xMax()) + 1):
                loads[(y, span)] = loads.get((y, span), 0.0) + watts[name] / volts * 1000.0
    return [(y, stacks[y], span, rails[y], current) for (y, span), current in loads.items()]


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the kit's limits")
    parser.add_argument("layout", help="the .odb that the sign-off run analysed")
    parser.add_argument("currents", help="the folder with NET.current.csv and NET.voltage.csv of each supply net")
    parser.add_argument("power", help="the power of each instance, a table with instance and total_w")
    args = parser.parse_args()

    problems = []
    if not os.path.isfile(args.layout):
        print(f"FAIL: no layout {args.layout}")
        print("EM FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.layout)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL: no design in {args.layout}")
        print("EM FAIL")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()

    print(f"layout:   {args.layout}")
    print(f"currents: {args.currents}")
    print("limits:   SG13G2 Process Specification Rev. 1.2, section 2.15 (11 years at 105 C)")
    wires, vias, overs = {}, {}, []
    for name in NETS:
        path = os.path.join(args.currents, f"{name}.current.csv")
        rows = check_net(block, tech, name, path, wires, vias, problems, overs)
        print(f"{name}: {rows} segments and vias")

    volts = supply_volts(os.path.join(args.currents, "VDD.voltage.csv"), problems)
    watts = read_power(args.power, problems)
    spans = {}
    if volts and watts:
        dbu = block.getDbUnitsPerMicron()
        density, narrow = WIRE_LIMITS["Metal1"]
        for name in NETS:
            net = block.findNet(name)
            if net is None:
                continue
            worst = Worst()
            for y, xs, span, across, current in rail_loads(block, net, watts, volts, problems):
                limit = density * max(across / dbu, narrow)
                ratio = current / limit
                left = f"{xs[span - 1] / dbu:.3f}" if span > 0 else "rail end"
                right = f"{xs[span] / dbu:.3f}" if span < len(xs) else "rail end"
                where = f"y = {y / dbu:.3f}, x from {left} to {right}"
                detail = (name, current, f"{across / dbu:.3f} um", limit, where)
                worst.add(ratio, detail)
                if ratio > 1.0:
                    overs.append(("Metal1 rail",) + detail + (ratio,))
            if worst.detail is None:
                problems.append(f"{name}: no cells on the Metal1 rails")
            else:
                spans[name] = worst

    print()
    print(f"{'layer':10} {'rows':>7} {'over':>5} {'ratio':>7}  {'net':4} {'mA':>9} {'width or cuts':>13} {'limit mA':>9}  at (um)")
    for table in (wires, vias):
        for layer in sorted(table, key=lambda name: tech.findLayer(name).getNumber()):
            worst = table[layer]
            net, current, size, limit, where = worst.detail
            print(f"{layer:10} {worst.rows:7} {worst.over:5} {worst.ratio:7.4f}  {net:4} {current:9.5f} {size:>13} {limit:9.3f}  {where}")
    print()
    if volts:
        print(f"Cells' current between neighbouring via stacks of a Metal1 rail, at {volts:.3f} V")
    print(f"{'net':4} {'spans':>6} {'over':>5} {'ratio':>7} {'mA':>9} {'width':>9} {'limit mA':>9}  at (um)")
    for name, worst in spans.items():
        _, current, size, limit, where = worst.detail
        print(f"{name:4} {worst.rows:6} {worst.over:5} {worst.ratio:7.4f} {current:9.5f} {size:>9} {limit:9.3f}  {where}")
    print()

    for layer, net, current, size, limit, where, ratio in sorted(overs, key=lambda over: -over[-1])[:20]:
        print(f"OVER: {layer} of {net} at {where}: {current:.4f} mA over {size}, limit {limit:.3f} mA, ratio {ratio:.3f}")
    if len(overs) > 20:
        print(f"OVER: {len(overs) - 20} more")
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if len(problems) > 20:
        print(f"FAIL: {len(problems) - 20} more problems")

    if problems or overs or not (wires or vias):
        print("EM FAIL")
        return 1
    print("EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
