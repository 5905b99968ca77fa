import math
import os
import re
import sys

import numpy
import odb

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "KEEPOUT_WIDTH", "KEEPOUT_HEIGHT", "KEEPOUT_HALO",
            "MACRO_PLACE_HALO", "SPARE_CELLS", "SPARE_CLOCKED_KINDS", "SPARE_CLOCK_PORT", "SPARE_TIE_FANOUT",
            "SPARE_CLEARANCE", "SPARE_CHECK_REACH"]
FAULTS = ["bare", "group", "input", "output", "cross", "clock", "channel"]
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"^sg13g2_s?df")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
TIE_PINS = {"L_LO", "L_HI"}

# The kit's LEF marks no pin as a clock, so the Liberty's clock pin name
# stands in for it
CLOCK_PIN = "CLK"

# Bound on the clock trace, well above the tree's nine levels and port buffer
TREE_DEPTH = 32

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    """Distance between two boxes, zero where they touch or overlap."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def load(def_file, settings):
    if not os.path.isfile(def_file):
        raise RuntimeError(f"no layout {def_file}")
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    block = chip.getBlock()
    if not block.getRows():
        raise RuntimeError(f"{def_file} has no rows")
    return db, block


def spare_plan(settings):
    """Kinds of a group in the order of SPARE_CELLS, with their master and count."""
    plan = {}
    for entry in settings["SPARE_CELLS"].split():
        kind, _, master = entry.partition(":")
        if not kind or not master:
            raise RuntimeError(f"SPARE_CELLS entry '{entry}' is not kind:master")
        if kind in plan and plan[kind][0] != master:
            raise RuntimeError(f"spare kind {kind} has two masters")
        plan[kind] = (master, plan.get(kind, (master, 0))[1] + 1)
    return plan


def halo_from_settings(block, settings):
    """The keep-out's halo as the floorplan derives it, snapped to sites and rows."""
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())
    site = block.getRows()[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    keepout_x = core[2] - math.floor(float(settings["KEEPOUT_WIDTH"]) * (core[2] - core[0]) / site_width) * site_width
    keepout_y = core[3] - math.floor(float(settings["KEEPOUT_HEIGHT"]) * (core[3] - core[1]) / row_height) * row_height
    halo = round(float(settings["KEEPOUT_HALO"]) * dbu)
    halo_x = keepout_x - math.ceil(halo / site_width) * site_width
    halo_y = keepout_y - math.ceil(halo / row_height) * row_height
    return (halo_x, halo_y, die[2], die[3])


# GROUPS

def find_groups(block, plan):
    """Spare instances by group and kind, with stray spare_* instances failed."""
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not check(match is not None, f"stray spare {name}: the name is not spare_<group>_<kind>_<n>"):
            continue
        group, kind, number = match.group(1), match.group(2), int(match.group(3))
        if not check(kind in plan, f"stray spare {name}: no kind {kind} in SPARE_CELLS"):
            continue
        master, count = plan[kind]
        check(number < count, f"stray spare {name}: a group holds {count} of {kind}")
        check(inst.getMaster().getName() == master, f"{name} is a {inst.getMaster().getName()}, not {master}")
        check(inst.isFixed(), f"{name} is not fixed ({inst.getPlacementStatus()})")
        groups.setdefault(group, {}).setdefault(kind, []).append(inst)
    return groups


def check_groups(groups, plan):
    widths = {len(group) for group in groups}
    check(len(widths) <= 1, f"group numbers have {sorted(widths)} digits")
    numbers = sorted(int(group) for group in groups)
    absent = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    check(not absent, f"groups {absent} are missing between spare_0 and spare_{numbers[-1] if numbers else 0}")
    for group, kinds in sorted(groups.items()):
        for kind, (_, count) in plan.items():
            found = len(kinds.get(kind, []))
            check(found == count, f"group {group} has {found} {kind}, not {count}")


# PLACEMENT

def check_placement(block, groups, settings):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    halos = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.getInstance() is None]
    check(halos, "the layout has no placement blockage over the keep-out")
    halos.append(halo_from_settings(block, settings))
    clearance = (float(settings["MACRO_PLACE_HALO"]) + float(settings["SPARE_CLEARANCE"])) * dbu
    macros = [(inst.getName(), box_of(inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(macros, "the layout has no SRAM macro")
    nearest_macro = (math.inf, None, None)
    nearest_halo = (math.inf, None)
    for kinds in groups.values():
        for inst in (inst for insts in kinds.values() for inst in insts):
            name = inst.getName()
            box = box_of(inst.getBBox())
            check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                  f"{name} lies outside the core")
            check(not any(overlaps(box, halo) for halo in halos), f"{name} lies in the keep-out or its halo")
            nearest_halo = min(nearest_halo, (min(gap(box, halo) for halo in halos), name))
            for macro, macro_box in macros:
                distance = gap(box, macro_box)
                check(distance >= clearance,
                      f"{name} lies {distance / dbu:.1f} um from {macro}, within {clearance / dbu:.0f} um")
                nearest_macro = min(nearest_macro, (distance, name, macro))
    if nearest_macro[1] is not None:
        print(f"nearest to a macro: {nearest_macro[1]}, {nearest_macro[0] / dbu:.1f} um from {nearest_macro[2]} "
              f"(clearance {clearance / dbu:.0f} um)")
    if nearest_halo[1] is not None:
        print(f"nearest to the keep-out halo: {nearest_halo[1]}, {nearest_halo[0] / dbu:.1f} um")


# REACH

def check_reach(block, groups, plan, settings):
    """Each register's nearest whole group: the largest distance over the kinds
    from the register to the group's nearest cell of that kind."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    reach = float(settings["SPARE_CHECK_REACH"])
    names, points = [], []
    for inst in block.getInsts():
        if REGISTER.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_"):
            names.append(inst.getName())
            points.append(centre(inst))
    print(f"registers: {len(names)}")
    if not check(names, "the layout has no registers") or not groups:
        return
    registers = numpy.array(points) / dbu
    group_names = sorted(groups)
    distance = numpy.full((len(names), len(group_names)), numpy.inf)
    for column, group in enumerate(group_names):
        kinds = groups[group]
        if any(kind not in kinds for kind in plan):
            continue
        worst_kind = numpy.zeros(len(names))
        for insts in kinds.values():
            cells = numpy.array([centre(inst) for inst in insts]) / dbu
            offsets = registers[:, None, :] - cells[None, :, :]
            nearest = numpy.hypot(offsets[:, :, 0], offsets[:, :, 1]).min(axis=1)
            worst_kind = numpy.maximum(worst_kind, nearest)
        distance[:, column] = worst_kind
    best = distance.argmin(axis=1)
    best_distance = distance[numpy.arange(len(names)), best]
    order = numpy.argsort(-best_distance)
    for index in order:
        if best_distance[index] <= reach:
            break
        failures.append(f"register {names[index]} has no whole group within {reach:.0f} um, "
                        f"the nearest is spare_{group_names[best[index]]} at {best_distance[index]:.1f} um")
    worst = order[0]
    near = int(numpy.count_nonzero(best_distance > reach - 10))
    print(f"worst register: {names[worst]}, {best_distance[worst]:.1f} um from spare_{group_names[best[worst]]} "
          f"(reach {reach:.0f} um, {near} registers beyond {reach - 10:.0f} um, "
          f"median {numpy.median(best_distance):.1f} um)")


# TIES, CLOCK AND OUTPUTS

def clock_source(net, port):
    """Follows a net up through the buffers and inverters of a clock tree, and
    gives the port it starts from, or what stopped the trace, with the cells
    passed and the inverters among them."""
    cells = inverters = 0
    for _ in range(TREE_DEPTH):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return port, cells, inverters
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}", cells, inverters
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not TREE_CELL.match(master):
            return f"{inst.getName()} ({master})", cells, inverters
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0] is None:
            return f"{inst.getName()} with an open input", cells, inverters
        cells += 1
        inverters += master.startswith("sg13g2_inv")
        net = inputs[0]
    return f"no port within {TREE_DEPTH} levels", cells, inverters


def tie_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in TIE_PINS), None)


def check_connections(block, groups, settings):
    port = settings["SPARE_CLOCK_PORT"]
    clocked = set(settings["SPARE_CLOCKED_KINDS"].split())
    fanout = int(settings["SPARE_TIE_FANOUT"])
    check(block.findBTerm(port) is not None, f"the layout has no port {port}")
    tie_count = 0
    depths = []
    for group, kinds in sorted(groups.items()):
        insts = [inst for members in kinds.values() for inst in members]
        ties = {}
        for inst in insts:
            pin = tie_pin(inst)
            if pin is None:
                continue
            tie_count += 1
            net = pin.getNet()
            if not check(net is not None, f"tie {inst.getName()} drives no net"):
                continue
            check(net.getName() == f"{inst.getName()}_net", f"tie {inst.getName()} drives {net.getName()}, "
                  f"not {inst.getName()}_net")
            ties[net.getName()] = inst
            check(not net.getBTerms(), f"tie net {net.getName()} reaches a port")
            loads = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != inst.getName()]
            check(len(loads) <= fanout, f"tie net {net.getName()} has {len(loads)} loads, over {fanout}")
            for iterm in loads:
                owner = iterm.getInst().getName()
                match = SPARE.match(owner)
                check(match is not None and match.group(1) == group,
                      f"tie net {net.getName()} loads {owner}/{iterm.getMTerm().getName()}, outside group {group}")
        for kind, members in kinds.items():
            for inst in members:
                if tie_pin(inst) is not None:
                    continue
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    where = f"{inst.getName()}/{pin}"
                    if iterm.isOutputSignal():
                        others = [] if net is None else [other for other in net.getITerms()
                                                         if other.getInst().getName() != inst.getName()]
                        check(net is None or not (others or net.getBTerms()),
                              f"output {where} is not open: net {net.getName() if net else ''} has "
                              f"{len(others) + len(net.getBTerms()) if net else 0} other pins")
                    elif not iterm.isInputSignal():
                        continue
                    elif not check(net is not None, f"input {where} is unconnected"):
                        continue
                    elif kind in clocked and pin == CLOCK_PIN:
                        source, cells, inverters = clock_source(net, port)
                        depths.append(cells)
                        check(source == port, f"clock {where} is on {net.getName()}, which comes from {source}, "
                              f"not the core clock port {port}")
                        check(inverters % 2 == 0, f"clock {where} is the inverted core clock")
                    else:
                        check(net.getName() in ties,
                              f"input {where} is on {net.getName()}, not a tie net of group {group}")
    if depths:
        levels = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)} to {max(depths)}"
        print(f"spare clock pins: {len(depths)}, {levels} buffers below the port {port}")
    return tie_count


# SUMMARY

def summary(block, groups, plan):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    spare_area = cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if SPARE.match(inst.getName()):
            spare_area += area
    counts = {kind: sum(len(kinds.get(kind, [])) for kinds in groups.values()) for kind in plan}
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spares: {len(groups)} groups, " + ", ".join(f"{kind} {count}" for kind, count in counts.items())
          + f", {spare_area:.0f} um2, {share:.2f} % of {cell_area:.0f} um2 of standard cells")
    return spare_area, share


def run(def_file, settings):
    plan = spare_plan(settings)
    _, block = load(def_file, settings)
    groups = find_groups(block, plan)
    check(groups, "the layout has no spare groups")
    check_groups(groups, plan)
    check_placement(block, groups, settings)
    check_reach(block, groups, plan, settings)
    ties = check_connections(block, groups, settings)
    print(f"tie cells: {ties}")
    return summary(block, groups, plan), len(groups)


# FAULTS

def register_centre(block, pattern):
    """The centre of the registers whose name matches pattern."""
    points = [centre(inst) for inst in block.getInsts()
              if REGISTER.match(inst.getMaster().getName()) and re.match(pattern, inst.getName())]
    if not points:
        raise RuntimeError(f"no register matches {pattern}")
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def nearest_group(block, x, y):
    spares = [inst for inst in block.getInsts() if SPARE.match(inst.getName())]
    if not spares:
        raise RuntimeError("no spare cells to spoil")
    nearest = min(spares, key=lambda inst: math.hypot(centre(inst)[0] - x, centre(inst)[1] - y))
    return SPARE.match(nearest.getName()).group(1)


def channel_point(block, settings):
    """A site in front of the lowest macro on the west, a sum bank whose pins
    face north, clear of its halo and halfway into the spares' clearance."""
    macro = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    box = macro.getBBox()
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    depth = (float(settings["MACRO_PLACE_HALO"]) + float(settings["SPARE_CLEARANCE"]) / 2) * dbu
    site_width = block.getRows()[0].getSite().getWidth()
    x = (box.xMin() + box.xMax()) // 2 // site_width * site_width
    y = min(row.getBBox().yMin() for row in block.getRows() if row.getBBox().yMin() >= box.yMax() + depth)
    return macro.getName(), x, y


def functional_net(block, inst):
    """The data net of the functional register nearest a spare."""
    x, y = centre(inst)
    registers = [other for other in block.getInsts()
                 if REGISTER.match(other.getMaster().getName()) and not other.getName().startswith("spare_")
                 and other.findITerm("D") is not None and other.findITerm("D").getNet() is not None]
    register = min(registers, key=lambda other: math.hypot(centre(other)[0] - x, centre(other)[1] - y))
    return register.findITerm("D").getNet()


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def inject(def_file, bad_file, fault, settings):
    """A copy of a layout with one fault in its spare cells."""
    db, block = load(def_file, settings)
    dbu = db.getTech().getDbUnitsPerMicron()
    macro, channel_x, channel_y = channel_point(block, settings)
    if fault == "channel":
        group = nearest_group(block, channel_x, channel_y)
    else:
        group = nearest_group(block, *register_centre(block, settings["LOOP_REGISTERS"]))
    prefix = f"spare_{group}_"

    if fault in ("bare", "group"):
        doomed = "spare_" if fault == "bare" else prefix
        for inst in [inst for inst in block.getInsts() if inst.getName().startswith(doomed)]:
            odb.dbInst_destroy(inst)
        for net in [net for net in block.getNets() if net.getName().startswith(doomed)]:
            odb.dbNet_destroy(net)
        note = "every spare cell deleted" if fault == "bare" else f"spare_{group} deleted with its tie nets"
    elif fault == "input":
        inst = block.findInst(f"{prefix}nand2_0")
        net = functional_net(block, inst)
        move(inst.findITerm("A"), net)
        note = f"{inst.getName()}/A on {net.getName()}"
    elif fault == "output":
        inst = block.findInst(f"{prefix}inv_0")
        net = functional_net(block, inst)
        inst.findITerm("Y").connect(net)
        note = f"{inst.getName()}/Y on {net.getName()}"
    elif fault == "cross":
        numbers = sorted({match.group(1) for match in (SPARE.match(inst.getName()) for inst in block.getInsts()) if match})
        other = numbers[numbers.index(group) - 1]
        inst = block.findInst(f"{prefix}nor2_0")
        net = block.findNet(f"spare_{other}_tielo_0_net")
        move(inst.findITerm("A"), net)
        note = f"{inst.getName()}/A on {net.getName()}"
    elif fault == "clock":
        inst = block.findInst(f"{prefix}flop_0")
        net = block.findNet(f"{prefix}tielo_0_net")
        move(inst.findITerm(CLOCK_PIN), net)
        note = f"{inst.getName()}/{CLOCK_PIN} on {net.getName()}"
    else:
        inst = block.findInst(f"{prefix}buf_0")
        inst.setPlacementStatus("PLACED")
        inst.setLocation(channel_x, channel_y)
        inst.setPlacementStatus("FIRM")
        note = f"{inst.getName()} moved to ({channel_x / dbu:.2f}, {channel_y / dbu:.2f}) above {macro}"
    odb.write_def(block, bad_file)
    print(f"fault {fault}: {note}")
    print(f"wrote {bad_file}")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    missing = [name for name in SETTINGS if not os.environ.get(name)]
    if missing:
        print(f"SPARE CHECK FAIL: settings missing from the environment: {missing}")
        return 1
    settings = {name: os.environ[name] for name in SETTINGS}

    if len(arguments) == 4 and arguments[0] == "--inject" and arguments[1] in FAULTS:
        if not os.environ.get("LOOP_REGISTERS"):
            print("SPARE CHECK FAIL: LOOP_REGISTERS missing from the environment")
            return 1
        settings["LOOP_REGISTERS"] = os.environ["LOOP_REGISTERS"]
        inject(arguments[2], arguments[3], arguments[1], settings)
        return 0
    if len(arguments) != 1:
        print("usage: openroad -python -exit scripts/check_spares.py LAYOUT.def")
        print(f"       openroad -python -exit scripts/check_spares.py --inject {'|'.join(FAULTS)} LAYOUT.def BAD.def")
        return 1
    def_file = arguments[0]
    try:
        (area, share), group_count = run(def_file, settings)
    except Exception as error:
        failures.append(f"check stopped: {error!r}")
        area = share = group_count = None
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SPARE CHECK FAIL: {len(failures)} failures, {def_file}")
        return 1
    print(f"SPARE CHECK PASS: {group_count} groups, {area:.0f} um2 ({share:.2f} %), {def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
