import fnmatch
import os
import re
import sys
import tempfile

import odb

import keepout

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "DIE_AREA", "CORE_AREA", "CORE_UTILIZATION",
            "ROUTED_CELL_AREA", "DIE_SHAPE", "DIE_ASPECT", "MACRO_ARRANGEMENT", "MACRO_CHANNEL", "SAMPLE_GAP",
            "SCAN_CHAINS", "SCAN_CLOCK_CHAIN", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_EDGES",
            "PIN_ORDER", "PIN_POSITIONS"] + keepout.SETTINGS
# A macro whose pins are not fixed yet has no order or positions to hold
OPTIONAL = {"PIN_ORDER", "PIN_POSITIONS"} | keepout.OPTIONAL
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
FIRST_STAGE = re.compile(r"^u_rst_(core|axi)[./]stage1")
# A routed layout must fill its outline as the routed area that the outline
# was derived from does, within this many points
UTILISATION_TOLERANCE = 1.0
OUTLINE_TOLERANCE = 0.5
# Pins named in each kind of position fault
PIN_LIST_LIMIT = 10
ASPECT_TOLERANCE = 0.01
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_")
# Spare flip-flops belong to no chain until a fix uses them
SPARE_NAMES = re.compile(r"^spare_[0-9]+_")

# Each SRAM by master and MACRO_ARRANGEMENT: its edge of the core, or inside
# for one that no core edge may touch, and the way its pins face
MACRO_PLANS = {
    "landscape": {
        "RM_IHPSG13_1P_512x16": ("south", "north"),
        "RM_IHPSG13_1P_512x32": ("south", "north"),
        "RM_IHPSG13_1P_512x64": ("north", "south"),
        "RM_IHPSG13_1P_256x32": ("north", "south"),
        "RM_IHPSG13_1P_64x64": ("east", "south"),
    },
    "portrait": {
        "RM_IHPSG13_1P_512x16": ("south", "north"),
        "RM_IHPSG13_1P_512x32": ("east", "south"),
        "RM_IHPSG13_1P_512x64": ("north", "south"),
        "RM_IHPSG13_1P_256x32": ("west", "south"),
        "RM_IHPSG13_1P_64x64": ("inside", "south"),
    },
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def load(def_file, settings):
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    return db, chip.getBlock()


def check_outline(block, settings):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    for name, rect in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        wanted = tuple(round(float(value) * dbu) for value in settings[name].split())
        check(box_of(rect) == wanted, f"{name.lower()} is {[v / dbu for v in box_of(rect)]}, not {settings[name]}")
    die = box_of(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    shape, aspect = settings["DIE_SHAPE"], float(settings["DIE_ASPECT"])
    if not check(shape in ("landscape", "portrait"), f"DIE_SHAPE is '{shape}', not landscape or portrait"):
        return
    # DIE_ASPECT is the long side over the short one
    ratio = width / height if shape == "landscape" else height / width
    print(f"outline: die {width / dbu:.2f} x {height / dbu:.2f} um, {shape} {ratio:.4f}:1")
    check(abs(ratio - aspect) <= ASPECT_TOLERANCE * aspect,
          f"die is {width / dbu:.2f} x {height / dbu:.2f} um, {ratio:.4f}:1, not {shape} at {aspect}:1")
    core = box_of(block.getCoreArea())
    rows = list(block.getRows())
    if check(rows, "no rows"):
        site = rows[0].getSite()
        check((core[2] - core[0]) % site.getWidth() == 0 and (core[3] - core[1]) % site.getHeight() == 0,
              "core is not a whole number of sites and rows")


def check_utilisation(block, settings, halo_box, routed):
    """The core less the keep-out and halo at the target from the routed cell
    area that the outline was derived from and, once routed, at that same
    figure from the design's own cells."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    clipped = (max(halo_box[0], core[0]), max(halo_box[1], core[1]),
               min(halo_box[2], core[2]), min(halo_box[3], core[3]))
    usable = ((core[2] - core[0]) * (core[3] - core[1]) - (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])) / dbu / dbu
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not FILL_MASTERS.match(master.getName()):
            cells += area
    target = float(settings["CORE_UTILIZATION"])
    derived = 100.0 * (float(settings["ROUTED_CELL_AREA"]) + macros) / usable
    actual = 100.0 * (cells + macros) / usable
    print(f"utilisation of {usable:.0f} um2: {actual:.1f} % with {cells:.0f} um2 of cells, "
          f"{derived:.1f} % from the routed area of {float(settings['ROUTED_CELL_AREA']):.0f} um2, target {target:.0f} %")
    check(abs(derived - target) <= OUTLINE_TOLERANCE,
          f"the outline gives {derived:.1f} % from the routed area, not within {OUTLINE_TOLERANCE} of {target} %")
    if routed:
        check(abs(actual - derived) <= UTILISATION_TOLERANCE,
              f"routed utilisation {actual:.2f} % is more than {UTILISATION_TOLERANCE} point off the outline's {derived:.2f} %")


def check_keepout(block, halo_box):
    blocked = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.getInstance() is None]
    check(any(b[0] <= halo_box[0] and b[1] <= halo_box[1] and b[2] >= halo_box[2] and b[3] >= halo_box[3]
              for b in blocked), "no placement blockage covers the keep-out and its halo")
    routing = [layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    covered = set()
    for obstruction in block.getObstructions():
        b = box_of(obstruction.getBBox())
        if b[0] <= halo_box[0] and b[1] <= halo_box[1] and b[2] >= halo_box[2] and b[3] >= halo_box[3]:
            covered.add(obstruction.getBBox().getTechLayer().getName())
    check(set(routing) <= covered, f"no routing blockage over the keep-out on {sorted(set(routing) - covered)}")
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), halo_box)]
    check(not inside, f"{len(inside)} instances in the keep-out or its halo, such as {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), halo_box)]
    check(not rows, f"{len(rows)} rows reach into the keep-out or its halo")
    grid = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(box_of(wire), halo_box):
                    grid += 1
                if not wire.isVia():
                    check(wire.getTechLayer().getName() in GRID_LAYERS,
                          f"grid shape of {net.getName()} on {wire.getTechLayer().getName()}")
    check(grid == 0, f"{grid} grid shapes in the keep-out or its halo")


FLIPS = {
    "R0": {}, "MX": {"south": "north", "north": "south"}, "MY": {"east": "west", "west": "east"},
    "R180": {"south": "north", "north": "south", "east": "west", "west": "east"},
}


def pin_side(inst):
    """The side of the placed macro that its signal pins lie on."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    points = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                points.append(((shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2))
    if not points or inst.getOrient() not in FLIPS:
        return None
    distance = {
        "south": sum(y for _, y in points),
        "north": sum(height - y for _, y in points),
        "west": sum(x for x, _ in points),
        "east": sum(width - x for x, _ in points),
    }
    side = min(distance, key=distance.get)
    return FLIPS[inst.getOrient()].get(side, side)


def facing_region(box, side, depth):
    """The channel in front of a macro's pin edge, which must stay routable."""
    if side == "north":
        return (box[0], box[3], box[2], box[3] + depth)
    if side == "south":
        return (box[0], box[1] - depth, box[2], box[1])
    if side == "east":
        return (box[2], box[1], box[2] + depth, box[3])
    return (box[0] - depth, box[1], box[0], box[3])


def check_macros(block, settings, halo_box):
    core = box_of(block.getCoreArea())
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    grid = block.getDb().getTech().getManufacturingGrid()
    row_height = block.getRows()[0].getSite().getHeight()
    channel = float(settings["MACRO_CHANNEL"]) * dbu
    arrangement = settings["MACRO_ARRANGEMENT"]
    if not check(arrangement in MACRO_PLANS, f"MACRO_ARRANGEMENT is '{arrangement}', not one of {sorted(MACRO_PLANS)}"):
        return {}
    plan_of = MACRO_PLANS[arrangement]
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    check(len(macros) == 8, f"{len(macros)} macros, not 8")
    placed = {}
    for inst in macros:
        name, box = inst.getName(), box_of(inst.getBBox())
        plan = next((value for key, value in plan_of.items() if inst.getMaster().getName().startswith(key)), None)
        if not check(plan is not None, f"{name} has no place in the {arrangement} plan"):
            continue
        edge, facing = plan
        placed.setdefault(inst.getMaster().getName(), []).append(box)
        side = pin_side(inst)
        print(f"macro {name:34} {inst.getOrient():3} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}), pins face {side}")
        check(side == facing, f"{name} pins face {side}, not {facing}")
        check(side is not None and not overlaps(facing_region(box, side, channel), halo_box), f"{name} pins face the keep-out or its halo")
        check(inst.getPlacementStatus() in ("LOCKED", "FIRM", "COVER"), f"{name} is not fixed")
        check(box[0] % grid == 0 and box[1] % grid == 0, f"{name} is off the manufacturing grid")
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{name} lies outside the core")
        check(not overlaps(box, halo_box), f"{name} overlaps the keep-out or its halo")
        touching = {"south": box[1] == core[1], "north": box[3] == core[3], "east": box[2] == core[2],
                    "west": box[0] == core[0]}
        if edge == "inside":
            check(not any(touching.values()), f"{name} touches the {[side for side in touching if touching[side]]} edge of the core")
        else:
            check(touching[edge], f"{name} is not flush with the {edge} edge of the core")
        for other in macros:
            if other.getName() > name:
                grown = (box[0] - channel + 1, box[1] - channel + 1, box[2] + channel - 1, box[3] + channel - 1)
                check(not overlaps(grown, box_of(other.getBBox())),
                      f"{name} and {other.getName()} are closer than {settings['MACRO_CHANNEL']} um")

    banks = sorted(placed.get("RM_IHPSG13_1P_512x16_c2_bm_bist", []))
    snapshot = placed.get("RM_IHPSG13_1P_512x32_c2_bm_bist", [None])[0]
    history = placed.get("RM_IHPSG13_1P_512x64_c2_bm_bist", [None])[0]
    long_code = placed.get("RM_IHPSG13_1P_256x32_c2_bm_bist", [None])[0]
    code = placed.get("RM_IHPSG13_1P_64x64_c2_bm_bist", [None])[0]
    if not check(len(banks) == 4 and None not in (snapshot, history, long_code, code), "SRAMs missing"):
        return {}
    check(banks[0][0] == core[0], "first sum bank is not in the southwest corner")
    sample_gap = float(settings["SAMPLE_GAP"])
    if arrangement == "landscape":
        check(snapshot[2] == core[2], "snapshot is not in the southeast corner")
        gap = (snapshot[0] - banks[-1][2]) / dbu
        check(abs(gap - sample_gap) < 5, f"sample gap is {gap:.1f} um")
        check(history[0] == core[0], "history is not in the northwest corner")
        check(long_code[0] > history[2] and long_code[2] + channel <= halo_box[0],
              "long-code memory is not between history and the keep-out halo")
        check(code[3] <= halo_box[1] and halo_box[1] - code[3] < row_height,
              "code memory top is not just under the keep-out halo")
    else:
        # The snapshot stands over the sample gap, which runs from the last
        # sum bank's channel to the core's east edge
        gap = (core[2] - banks[-1][2] - channel) / dbu
        check(gap >= sample_gap, f"sample gap east of the sum banks is {gap:.1f} um, under {sample_gap:g} um")
        banks_top = max(box[3] for box in banks)
        check(snapshot[1] - banks_top >= channel, "snapshot is not lifted clear of the sum banks' channel")
        check(history[2] == core[2] and history[3] == core[3], "history is not in the northeast corner")
        check(history[0] - channel >= halo_box[2], "history memory reaches into the keep-out halo's channel")
        check(long_code[3] <= halo_box[1] and halo_box[1] - long_code[3] < row_height,
              "long-code memory top is not just under the keep-out halo")
        check(banks_top < code[1] and code[3] < long_code[1],
              "code memory is not between the sum banks and the long-code memory")
    return {"banks": banks, "macros": [box_of(inst.getBBox()) for inst in macros]}


def pin_edge_groups(settings):
    """PIN_EDGES as (edge, from, to, patterns), read as the pins stage reads it."""
    groups = []
    for entry in settings["PIN_EDGES"].split():
        match = re.fullmatch(r"(north|south|east|west):([0-9.]+)-([0-9.]+)=(.+)", entry)
        if match is None:
            raise RuntimeError(f"PIN_EDGES: unread entry '{entry}'")
        groups.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4).split(",")))
    return groups


def flush_spans(core, macros):
    """Stretches of each die edge beside an SRAM flush with that core edge.
    The pins stage keeps its pins a macro halo further off, but release 2.0's
    positions have a sample pin within that halo of the last sum bank."""
    spans = []
    for box in macros:
        if box[0] == core[0]:
            spans.append(("west", box[1], box[3]))
        if box[2] == core[2]:
            spans.append(("east", box[1], box[3]))
        if box[1] == core[1]:
            spans.append(("south", box[0], box[2]))
        if box[3] == core[3]:
            spans.append(("north", box[0], box[2]))
    return spans


def check_pins(block, settings, halo_box, plan):
    """Every signal pin on a signal layer, on the edge and within the stretch
    that PIN_EDGES gives it, clear of the keep-out and of the SRAMs flush with
    its edge, and the south pins in the sample gap."""
    groups = pin_edge_groups(settings)
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    spans = flush_spans(core, plan.get("macros", []))
    # The sample gap ends at the next SRAM flush with the south edge, if any
    gap = None
    if plan:
        gap_low = plan["banks"][-1][2]
        gap = (gap_low, min([box[0] for box in plan["macros"] if box[1] == core[1] and box[0] >= gap_low] + [die[2]]))
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        found = [group for group in groups if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[3])]
        if not check(len(found) == 1, f"port {name} matches {len(found)} groups of PIN_EDGES, not one"):
            continue
        side, low, high, _ = found[0]
        counts[side] = counts.get(side, 0) + 1
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = box_of(shape)
                layer = shape.getTechLayer().getName()
                check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
                check(not overlaps(box, halo_box), f"pin {name} lies in the keep-out or its halo")
                edge = {"south": box[1] == die[1], "north": box[3] == die[3],
                        "west": box[0] == die[0], "east": box[2] == die[2]}[side]
                if not check(edge, f"pin {name} is not on the {side} edge"):
                    continue
                middle = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
                along = middle - (die[0] if side in ("south", "north") else die[1])
                check(low * dbu <= along <= high * dbu,
                      f"pin {name} lies outside its stretch {low:g}-{high:g} um of the {side} edge")
                beside = [span for span in spans if span[0] == side and span[1] < middle < span[2]]
                check(not beside, f"pin {name} lies beside an SRAM flush with the {side} edge")
                if side == "south" and gap is not None:
                    check(gap[0] < middle < gap[1], f"pin {name} lies outside the sample gap of the south edge")
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_pin_order(block, settings):
    """Each edge's pins in the order of PIN_ORDER, along the edge from its low end."""
    expected = {}
    with open(settings["PIN_ORDER"]) as order:
        for number, line in enumerate(order, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in ("west", "east", "south", "north"):
                raise RuntimeError(f"{settings['PIN_ORDER']} line {number} unread: {line.strip()}")
            expected.setdefault(words[0], []).append(words[1])
    die = box_of(block.getDieArea())
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        box = box_of(bterm.getBPins()[0].getBBox())
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        found.setdefault(edge, []).append((along, bterm.getName()))
    for edge in sorted(set(expected) | set(found)):
        names = [name for _, name in sorted(found.get(edge, []))]
        wanted = expected.get(edge, [])
        if names == wanted:
            print(f"pins of the {edge} edge: {len(names)} in the order of {settings['PIN_ORDER']}")
            continue
        rank = next((i for i, (a, b) in enumerate(zip(names, wanted)) if a != b), min(len(names), len(wanted)))
        check(False, f"the {edge} pins are not in the order of {settings['PIN_ORDER']}: {len(names)} found, "
              f"{len(wanted)} listed, first difference at rank {rank}")


def check_pin_positions(block, settings):
    """Every signal pin on the edge and layer, at the centre and of the size
    that PIN_POSITIONS lists, and no pin besides."""
    path = settings["PIN_POSITIONS"]
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    listed = {}
    with open(path) as positions:
        for number, line in enumerate(positions, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7 or words[0] not in ("west", "east", "south", "north"):
                raise RuntimeError(f"{path} line {number} unread: {line.strip()}")
            edge, name, layer = words[:3]
            x, y, width, height = (float(word) for word in words[3:])
            # Centres are kept doubled, so that a centre half a unit off the grid stays exact
            listed[name] = (edge, layer, round(2 * x * dbu), round(2 * y * dbu), round(width * dbu), round(height * dbu))

    die = box_of(block.getDieArea())
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not check(len(shapes) == 1, f"pin {name} has {len(shapes)} shapes, not one"):
            continue
        box = box_of(shapes[0])
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        found[name] = (min(distances, key=distances.get), shapes[0].getTechLayer().getName(),
                       box[0] + box[2], box[1] + box[3], box[2] - box[0], box[3] - box[1])

    def describe(pin):
        edge, layer, x, y, width, height = pin
        return (f"{edge} edge, {layer}, centre ({x / 2 / dbu:.3f}, {y / 2 / dbu:.3f}) um, "
                f"{width / dbu:.3f} x {height / dbu:.3f} um")

    missing = sorted(set(listed) - set(found))
    extra = sorted(set(found) - set(listed))
    moved = sorted(name for name in set(listed) & set(found) if listed[name] != found[name])
    for name in missing[:PIN_LIST_LIMIT]:
        check(False, f"pin {name} of {path} is missing from the layout")
    for name in extra[:PIN_LIST_LIMIT]:
        check(False, f"pin {name} is not in {path}: {describe(found[name])}")
    for name in moved[:PIN_LIST_LIMIT]:
        check(False, f"pin {name} moved: {describe(found[name])} in the layout, {describe(listed[name])} in {path}")
    for names, kind in ((missing, "missing from the layout"), (extra, "not in the list"), (moved, "moved")):
        check(len(names) <= PIN_LIST_LIMIT, f"{len(names) - PIN_LIST_LIMIT} more pins {kind} than those above")
    if not missing and not extra and not moved:
        print(f"pins at the positions of {path}: {len(found)}")


def clock_root(net, cache):
    seen = net
    while net is not None:
        if net.getName() in cache:
            return cache[net.getName()]
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            cache[seen.getName()] = root
            return root
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inputs = {i.getMTerm().getName(): i.getNet() for i in driver.getInst().getITerms()
                  if i.isInputSignal() and i.getNet() is not None}
        net = inputs.get("CLK") or (next(iter(inputs.values())) if len(inputs) == 1 else None)
    return None


def through_buffers(net):
    """The nets that carry a net's value through the buffers and inverter
    pairs that repair put in."""
    reached, pending, seen = [], [(net, 0)], set()
    while pending:
        net, parity = pending.pop()
        if (net.getName(), parity) in seen:
            continue
        seen.add((net.getName(), parity))
        if parity == 0:
            reached.append(net)
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master):
                output = next((i for i in iterm.getInst().getITerms() if i.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), parity ^ master.startswith("sg13g2_inv")))
    return reached


def check_scan(block, settings):
    chains = int(settings["SCAN_CHAINS"])
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf") and not SPARE_NAMES.match(inst.getName())}
    spares = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("sg13g2_sdf") and SPARE_NAMES.match(inst.getName())]
    # An ECO's spare flip-flop has its data input off its group's tie
    used = sorted(inst.getName() for inst in spares
                  if inst.findITerm("D").getNet() is None
                  or not re.match(r"^spare_[0-9]+_tie(lo|hi)_[0-9]+_net$", inst.findITerm("D").getNet().getName()))
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops were not swapped for scan flops")
    cache = {}
    reached = set()
    sizes = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] drives nothing"):
            continue
        net, members = port.getNet(), []
        while True:
            nxt = [i.getInst() for reached_net in through_buffers(net) for i in reached_net.getITerms()
                   if i.getMTerm().getName() == "SCD"]
            if len(nxt) != 1:
                break
            inst = nxt[0]
            if not check(inst.getName() not in reached, f"chain {chain} loops at {inst.getName()}"):
                break
            members.append(inst)
            reached.add(inst.getName())
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        sizes.append(len(members))
        if not check(members, f"chain {chain} is empty"):
            continue
        out = block.findBTerm(f"scan_out[{chain}]")
        ends = net is not None and out is not None and any(out in n.getBTerms() for n in through_buffers(net))
        check(ends, f"chain {chain} does not end at scan_out[{chain}]")
        check(not FIRST_STAGE.match(members[-1].getName()),
              f"chain {chain} ends on a synchroniser's first stage {members[-1].getName()}")
        roots = {clock_root(inst.findITerm("CLK").getNet(), cache) for inst in members}
        wanted = settings["SCAN_CLOCK_CHAIN"] if chain == chains - 1 else "clk"
        check(roots == {wanted}, f"chain {chain} is clocked by {sorted(map(str, roots))}, not {wanted}")
        sce = {inst.findITerm("SCE").getNet() is not None for inst in members}
        check(sce == {True}, f"chain {chain} has flops without scan enable")
    print(f"scan chains: {sizes}, spare scan flops outside the chains: {len(spares)}, "
          f"{len(used)} of which carry logic of an ECO{': ' + ', '.join(used) if used else ''}")
    check(len(reached) == len(flops), f"{len(flops) - len(reached)} scan flops are in no chain")
    core = sizes[:chains - 1]
    if core:
        check(max(core) - min(core) <= max(2, 0.02 * max(core)), f"core chains are not balanced: {core}")


def check_layers(settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check(high == "Metal5", f"signals reach {high}, not Metal5")
    check(low in SIGNAL_LAYERS, f"signals start on {low}")


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())


def run(def_file, settings):
    db, block = load(def_file, settings)
    dbu = db.getTech().getDbUnitsPerMicron()
    _, halo_box = keepout.keepout_boxes(block, settings)
    corners = ", ".join(f"{value / dbu:.2f}" for value in halo_box)
    print(f"keep-out and halo in the {settings['KEEPOUT_CORNER']} corner: ({corners}) um")
    check_layers(settings)
    check_outline(block, settings)
    check_utilisation(block, settings, halo_box, is_routed(block))
    check_keepout(block, halo_box)
    plan = check_macros(block, settings, halo_box)
    check_pins(block, settings, halo_box, plan)
    # PIN_ORDER and PIN_POSITIONS stay empty until the macro's pins are fixed
    if settings["PIN_ORDER"]:
        check_pin_order(block, settings)
    else:
        print("pin order: not checked, since PIN_ORDER is empty and the pins are not fixed yet")
    if settings["PIN_POSITIONS"]:
        check_pin_positions(block, settings)
    else:
        print("pin positions: not checked, since PIN_POSITIONS is empty and the pins are not fixed yet")
    check_scan(block, settings)


BAD_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 900000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 876780 FS DO 2400 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_code RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400000 500000 ) FS ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 1100000 850000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -500 0 ) ( 500 1000 ) + PLACED ( 1190000 450000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
END NETS
END DESIGN
"""


def main():
    missing = [name for name in SETTINGS if name not in os.environ or not (os.environ[name] or name in OPTIONAL)]
    if missing:
        print(f"FLOORPLAN CHECK CANNOT RUN: settings missing from the environment: {missing}")
        return 2
    settings = {name: os.environ[name].strip() for name in SETTINGS}
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    if arguments == ["--bad"]:
        folder = tempfile.mkdtemp()
        def_file = os.path.join(folder, "bad.def")
        with open(def_file, "w") as bad:
            bad.write(BAD_DEF)
    elif len(arguments) == 1:
        def_file = arguments[0]
    else:
        print("usage: openroad -python -exit scripts/check_floorplan.py LAYOUT.def | --bad")
        return 2
    try:
        run(def_file, settings)
    except Exception as error:
        failures.append(f"check stopped: {error!r}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}: {def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
