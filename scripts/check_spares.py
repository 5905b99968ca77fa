import math
import os
import re
import sys

import numpy
import odb

import keepout

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"] + keepout.SETTINGS + [
            "MACRO_PLACE_HALO", "SPARE_CELLS", "SPARE_CLOCKED_KINDS", "SPARE_CLOCK_PORT", "SPARE_TIE_FANOUT",
            "SPARE_CLEARANCE", "SPARE_CHECK_REACH", "SPARE_AREA_SHARE", "SPARE_ALONE_SHARE"]
FAULTS = ["bare", "group", "input", "output", "cross", "clock", "channel", "alone"]
EDIT_FAULTS = ["wrong", "unlisted", "reach"]
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"^sg13g2_s?df")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
TIE_PINS = {"L_LO", "L_HI"}
EDIT_WORDS = {"net": 2, "connect": 4, "disconnect": 3, "rewire": 4}
CELL_EDITS = {"move", "place", "add", "insert", "remove", "delete", "size", "resize", "swap"}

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


# EDIT LIST

class Edits:
    """The connections that a metal-only ECO's edit list leaves, read as the
    ECO stage reads it: the last line on a pin wins."""

    def __init__(self, path):
        self.path = path
        self.nets = []
        self.spare_pins = {}
        self.rewired = {}
        self.lines = {}
        self.count = 0

    @property
    def used(self):
        return sorted({cell for cell, _ in self.spare_pins})

    def net_of(self, cell, pin):
        """The net that the list puts a pin on: a name, None for open, or
        False where the list does not name the pin."""
        key = (cell, pin)
        if key in self.spare_pins:
            return self.spare_pins[key]
        return self.rewired.get(key, False)


def read_edits(path):
    """The edit list, or None with its faults added to the failures."""
    if not os.path.isfile(path):
        failures.append(f"edit list {path} does not exist")
        return None
    edits = Edits(path)
    faults = []
    with open(path) as edit_file:
        for number, line in enumerate(edit_file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"edit list {path} line {number}"
            keyword = words[0]
            if keyword in CELL_EDITS:
                faults.append(f"{where}: '{keyword}' would change a cell, which a metal-only ECO never does")
                continue
            if keyword not in EDIT_WORDS:
                faults.append(f"{where}: unknown edit '{keyword}'")
                continue
            if len(words) != EDIT_WORDS[keyword]:
                faults.append(f"{where}: '{keyword}' takes {EDIT_WORDS[keyword] - 1} names, not {len(words) - 1}")
                continue
            if keyword == "net":
                if words[1] in edits.nets:
                    faults.append(f"{where}: net {words[1]} is created twice")
                edits.nets.append(words[1])
                edits.count += 1
                continue
            cell, pin = words[1], words[2]
            spare = SPARE.match(cell) is not None
            if keyword == "rewire" and spare:
                faults.append(f"{where}: {cell} is a spare cell, which takes connect or disconnect")
                continue
            if keyword != "rewire" and not spare:
                faults.append(f"{where}: {cell} is not a spare cell, whose pins change only by rewire")
                continue
            target = edits.rewired if keyword == "rewire" else edits.spare_pins
            target[(cell, pin)] = words[3] if keyword != "disconnect" else None
            edits.lines[(cell, pin)] = number
            edits.count += 1
    failures.extend(faults)
    return None if faults else edits


def find_inst(block, name):
    """An instance by the edit list's name; a DEF read keeps the escapes of
    bus brackets in the name."""
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


def apply_edits(block, edits):
    """The edit list's connections made on a copy, without wires."""
    for name in edits.nets:
        if block.findNet(name) is not None:
            raise RuntimeError(f"net {name} of the edit list exists already")
        odb.dbNet_create(block, name)
    for (cell, pin), net_name in list(edits.spare_pins.items()) + list(edits.rewired.items()):
        inst = find_inst(block, cell)
        if inst is None or inst.findITerm(pin) is None:
            raise RuntimeError(f"the edit list names {cell}/{pin}, which the layout does not hold")
        net = None if net_name is None else block.findNet(net_name)
        if net_name is not None and net is None:
            raise RuntimeError(f"the edit list names net {net_name}, which the layout does not hold")
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        if net is not None:
            iterm.connect(net)


def on(net_name):
    return "open" if net_name is None else f"on {net_name}"


def puts(net_name):
    return "leaves it open" if net_name is None else f"puts it on {net_name}"


def check_listed(iterm, expected):
    """A pin that the edit list names must be exactly where the list puts it."""
    net = iterm.getNet()
    found = None if net is None else net.getName()
    check(found == expected, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is {on(found)}, "
          f"but the edit list {puts(expected)}")


def check_edits(block, groups, edits):
    """Names of the edit list that the layout must hold, and the base cells'
    pins that it rewires."""
    spares = {inst.getName() for kinds in groups.values() for insts in kinds.values() for inst in insts}
    for name in edits.nets:
        check(block.findNet(name) is not None, f"net {name} of the edit list is not in the layout")
    missing = set()
    for (cell, pin), net_name in list(edits.spare_pins.items()) + list(edits.rewired.items()):
        inst = find_inst(block, cell)
        if inst is None:
            if cell not in missing:
                failures.append(f"the edit list names {cell}, which the layout does not hold")
            missing.add(cell)
            continue
        iterm = inst.findITerm(pin)
        if not check(iterm is not None, f"the edit list names pin {pin} of {cell} ({inst.getMaster().getName()}), "
                     f"which it does not have"):
            continue
        if not check(iterm.getSigType() not in ("POWER", "GROUND"), f"the edit list names supply pin {cell}/{pin}"):
            continue
        if (cell, pin) in edits.rewired:
            check_listed(iterm, net_name)
        else:
            check(cell in spares, f"the edit list names {cell}, which is not in a group")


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
    halos.append(keepout.keepout_boxes(block, settings)[1])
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

def register_points(block):
    """Names and centres in microns of the functional registers."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    names, points = [], []
    for inst in block.getInsts():
        if REGISTER.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_"):
            names.append(inst.getName())
            points.append(centre(inst))
    return names, numpy.array(points).reshape(-1, 2) / dbu


def group_distances(block, groups, plan, names, registers):
    """Distance from each register to each complete group: the largest over
    the kinds of the distance to the group's nearest cell of that kind."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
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
    return group_names, distance


def report_reach(label, names, group_names, best, best_distance, reach):
    worst = int(best_distance.argmax())
    near = int(numpy.count_nonzero(best_distance > reach - 10))
    print(f"worst register{label}: {names[worst]}, {best_distance[worst]:.1f} um from "
          f"spare_{group_names[best[worst]]} (reach {reach:.0f} um, {near} registers beyond {reach - 10:.0f} um, "
          f"median {numpy.median(best_distance):.1f} um)")
    quantiles = numpy.quantile(best_distance, [0.5, 0.9, 0.99, 1.0])
    print(f"reach quantiles{label}: " + ", ".join(f"{share} % {value:.1f} um" for share, value
                                                  in zip([50, 90, 99, 100], quantiles)))
    edges = list(numpy.arange(0, reach, 25)) + [reach, numpy.inf]
    counts, _ = numpy.histogram(best_distance, bins=edges)
    bins = [f"{low:.0f}-{high:.0f} um {count}" for low, high, count in zip(edges[:-2], edges[1:-1], counts)]
    print(f"registers by reach{label}: " + ", ".join(bins) + f", over {reach:.0f} um {counts[-1]}")


def usable_alone(distance, reach):
    """Whole groups that can each be used with every register still in reach
    of another whole group, and for every group the registers that have it
    alone in reach."""
    whole = numpy.isfinite(distance).any(axis=0)
    within = distance <= reach
    alone = within.sum(axis=1) == 1
    counts = numpy.bincount(within[alone].argmax(axis=1), minlength=distance.shape[1])
    return whole & (counts == 0), whole, counts


def report_free(label, group_names, distance, reach, settings=None):
    """Whole groups that an edit may use with every register kept in reach,
    and those that some register has as its only whole group in reach. With
    settings, the share of the first must reach SPARE_ALONE_SHARE."""
    usable, whole, counts = usable_alone(distance, reach)
    free = [f"spare_{group}" for column, group in enumerate(group_names) if usable[column]]
    sole = sorted(((-counts[column], group) for column, group in enumerate(group_names) if counts[column]))
    share = 100.0 * len(free) / whole.sum() if whole.sum() else 0.0
    listed = "" if not free else ", all of them" if len(free) == whole.sum() else f", {' '.join(free)}"
    print(f"{len(free)} of {int(whole.sum())} groups usable alone{label} ({share:.1f} %){listed}")
    print(f"whole groups that are some register's only one in reach{label}: {len(sole)}"
          + (", " + ", ".join(f"spare_{group} {-count}" for count, group in sole) if sole else ""))
    if settings is not None:
        limit = float(settings["SPARE_ALONE_SHARE"])
        check(share >= limit, f"{len(free)} of {int(whole.sum())} groups usable alone, {share:.1f} %, under the "
              f"{limit:.0f} % that the plan asks for")


def check_reach(block, groups, plan, settings, edits):
    """Each register's nearest whole group. With an edit list, a group that
    the list uses no longer counts as whole."""
    reach = float(settings["SPARE_CHECK_REACH"])
    names, registers = register_points(block)
    print(f"registers: {len(names)}")
    if not check(names, "the layout has no registers") or not groups:
        return
    group_names, distance = group_distances(block, groups, plan, names, registers)
    rows = numpy.arange(len(names))
    best = distance.argmin(axis=1)
    best_distance = distance[rows, best]
    if edits is None:
        report_reach("", names, group_names, best, best_distance, reach)
        report_free("", group_names, distance, reach, settings)
        for index in numpy.argsort(-best_distance):
            if best_distance[index] <= reach:
                break
            failures.append(f"register {names[index]} has no whole group within {reach:.0f} um, "
                            f"the nearest is spare_{group_names[best[index]]} at {best_distance[index]:.1f} um")
        return

    # Reach of the groups that stay whole
    used = sorted({SPARE.match(cell).group(1) for cell in edits.used} & set(group_names))
    remaining = distance.copy()
    remaining[:, [group_names.index(group) for group in used]] = numpy.inf
    after = remaining.argmin(axis=1)
    after_distance = remaining[rows, after]
    whole = int(numpy.count_nonzero(numpy.isfinite(remaining).any(axis=0)))
    print(f"whole groups after the edits: {whole} of {len(group_names)}"
          + (f", in use {', '.join(f'spare_{group}' for group in used)}" if used else ""))
    report_reach(" before the edits", names, group_names, best, best_distance, reach)
    report_free(" before the edits", group_names, distance, reach, settings)
    moved = numpy.nonzero(after != best)[0]
    if len(moved):
        growth = after_distance[moved] - best_distance[moved]
        print(f"registers whose nearest whole group is in use: {len(moved)}, now {after_distance[moved].min():.1f} "
              f"to {after_distance[moved].max():.1f} um from one, up to {growth.max():.1f} um further")
    report_reach(" after the edits", names, group_names, after, after_distance, reach)
    report_free(" after the edits", group_names, remaining, reach)
    beyond = [index for index in numpy.argsort(-after_distance) if after_distance[index] > reach]
    print(f"registers beyond {reach:.0f} um after the edits: {len(beyond)}")
    for index in beyond:
        lost = f" (spare_{group_names[best[index]]} at {best_distance[index]:.1f} um is in use)" \
            if after[index] != best[index] else ""
        failures.append(f"register {names[index]} has no whole group within {reach:.0f} um after the edits{lost}, "
                        f"the nearest whole group is spare_{group_names[after[index]]} "
                        f"at {after_distance[index]:.1f} um")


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


def unlisted(inst, edits):
    """What the edit list says of a spare pin that it does not name."""
    if inst.getName() in edits.used:
        return f", and the edit list names {inst.getName()} but not this pin"
    return f", and the edit list does not use {inst.getName()}"


def check_connections(block, groups, settings, edits):
    """Ties, clock pins and outputs as the spare stage left them. With an
    edit list, the pins that it names must be where it puts them, and a tie
    net may also drive the pins that the list puts on it."""
    port = settings["SPARE_CLOCK_PORT"]
    clocked = set(settings["SPARE_CLOCKED_KINDS"].split())
    fanout = int(settings["SPARE_TIE_FANOUT"])
    check(block.findBTerm(port) is not None, f"the layout has no port {port}")
    listed = edits.spare_pins if edits is not None else {}
    tie_cells = [inst for kinds in groups.values() for insts in kinds.values() for inst in insts
                 if tie_pin(inst) is not None]
    tie_nets = {f"{inst.getName()}_net" for inst in tie_cells}
    tie_nets |= {tie_pin(inst).getNet().getName() for inst in tie_cells if tie_pin(inst).getNet() is not None}
    tie_count = 0
    depths = []
    for group, kinds in sorted(groups.items()):
        insts = [inst for members in kinds.values() for inst in members]
        ties = {}
        taken = {f"{inst.getName()}_net": inst.getName() for inst in insts
                 if tie_pin(inst) is not None and (inst.getName(), tie_pin(inst).getMTerm().getName()) in listed}
        for inst in insts:
            pin = tie_pin(inst)
            if pin is None:
                continue
            tie_count += 1
            if (inst.getName(), pin.getMTerm().getName()) in listed:
                check_listed(pin, listed[(inst.getName(), pin.getMTerm().getName())])
                continue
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
                owner_pin = iterm.getMTerm().getName()
                if edits is not None and edits.net_of(owner, owner_pin) is not False:
                    continue
                match = SPARE.match(owner)
                check(match is not None and match.group(1) == group,
                      f"tie net {net.getName()} loads {owner}/{owner_pin}, outside group {group}")
        for kind, members in kinds.items():
            for inst in members:
                if tie_pin(inst) is not None:
                    continue
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    where = f"{inst.getName()}/{pin}"
                    if not (iterm.isOutputSignal() or iterm.isInputSignal()):
                        continue
                    if (inst.getName(), pin) in listed:
                        check_listed(iterm, listed[(inst.getName(), pin)])
                    elif iterm.isOutputSignal():
                        others = [] if net is None else [other for other in net.getITerms()
                                                         if other.getInst().getName() != inst.getName()]
                        note = unlisted(inst, edits) if edits is not None else ""
                        check(net is None or not (others or net.getBTerms()),
                              f"output {where} is not open: net {net.getName() if net else ''} has "
                              f"{len(others) + len(net.getBTerms()) if net else 0} other pins{note}")
                    elif not check(net is not None, f"input {where} is unconnected"):
                        continue
                    elif kind in clocked and pin == CLOCK_PIN:
                        source, cells, inverters = clock_source(net, port)
                        depths.append(cells)
                        check(source == port, f"clock {where} is on {net.getName()}, which comes from {source}, "
                              f"not the core clock port {port}")
                        check(inverters % 2 == 0, f"clock {where} is the inverted core clock")
                    elif net.getName() in taken:
                        failures.append(f"input {where} is on {net.getName()}, whose tie {taken[net.getName()]} "
                                        f"the edit list takes for another net")
                    else:
                        note = unlisted(inst, edits) if edits is not None and net.getName() not in tie_nets else ""
                        check(net.getName() in ties,
                              f"input {where} is on {net.getName()}, not a tie net of group {group}{note}")
    if depths:
        levels = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)} to {max(depths)}"
        print(f"spare clock pins: {len(depths)}, {levels} buffers below the port {port}")
        report_tree(block, port)
    return tie_count


def report_tree(block, port):
    """The spares' share of the port's clock tree: its buffers and inverters
    whose sinks are all spares, and the leaves that clock spares alone. The
    tree is followed through the clock gates."""
    port_net = block.findBTerm(port).getNet()
    children, sinks, order = {}, {}, []
    nets = [(port_net, None)]
    while nets:
        net, cell = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if (TREE_CELL.match(master) or GATE_CELL.match(master)) and output is not None and output.getNet():
                children.setdefault(cell, []).append(inst.getName())
                if TREE_CELL.match(master):
                    order.append(inst.getName())
                nets.append((output.getNet(), inst.getName()))
            else:
                sinks.setdefault(cell, []).append(inst.getName())
    leaves = [cell for cell in sinks if cell is not None]
    spare_leaves = [cell for cell in leaves if cell not in children
                    and all(name.startswith("spare_") for name in sinks[cell])]
    spare_sinks = sum(name.startswith("spare_") for names in sinks.values() for name in names)
    # A cell serves spares alone when every sink below it is a spare
    alone = {}
    for cell in reversed(order):
        below = [alone.get(child, False) for child in children.get(cell, [])]
        below += [name.startswith("spare_") for name in sinks.get(cell, [])]
        alone[cell] = bool(below) and all(below)
    cells = sum(alone.values())
    print(f"clock tree of {port}: {len(order)} buffers and inverters, {cells} of them for spares alone; "
          f"{len(leaves)} leaves, {len(spare_leaves)} of them for spares alone, and {spare_sinks} spare sinks")


# SUMMARY

def summary(block, groups, plan, settings):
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
    limit = float(settings["SPARE_AREA_SHARE"])
    print(f"spares: {len(groups)} groups, " + ", ".join(f"{kind} {count}" for kind, count in counts.items())
          + f", {spare_area:.0f} um2, {share:.2f} % of {cell_area:.0f} um2 of standard cells (limit {limit:.1f} %)")
    check(share <= limit, f"the spares take {share:.2f} % of the standard-cell area, over the limit of {limit:.1f} %")
    return spare_area, share


def summary_used(edits):
    if edits is None:
        print("used spares: no edit list")
        return
    by_group = {}
    for cell in edits.used:
        group, kind, number = SPARE.match(cell).groups()
        by_group.setdefault(group, []).append(f"{kind}_{number}")
    kinds = {}
    for cell in edits.used:
        kind = SPARE.match(cell).group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"used spares: {len(edits.used)} in {len(by_group)} group{'' if len(by_group) == 1 else 's'}"
          + (", " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) if kinds else ""))
    for group, cells in sorted(by_group.items()):
        print(f"used in spare_{group}: {', '.join(cells)}")


def run(def_file, settings, edits_path):
    plan = spare_plan(settings)
    edits = None
    if edits_path:
        edits = read_edits(edits_path)
        if edits is None:
            return None
        print(f"edit list: {edits_path}, {edits.count} edits")
    _, block = load(def_file, settings)
    groups = find_groups(block, plan)
    check(groups, "the layout has no spare groups")
    check_groups(groups, plan)
    if edits is not None:
        check_edits(block, groups, edits)
    check_placement(block, groups, settings)
    check_reach(block, groups, plan, settings, edits)
    ties = check_connections(block, groups, settings, edits)
    print(f"tie cells: {ties}")
    area = summary(block, groups, plan, settings)
    summary_used(edits)
    return area, len(groups), edits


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


def delete_cells(block, prefix):
    """Spare cells and tie nets whose names start with prefix."""
    for inst in [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]:
        odb.dbInst_destroy(inst)
    for net in [net for net in block.getNets() if net.getName().startswith(prefix)]:
        odb.dbNet_destroy(net)


def renumber(block, kept):
    """Groups numbered again from zero in their order, so that no number is
    missing. Each name moves down to a number that is already free."""
    digits = len(kept[0])
    for number, group in enumerate(sorted(kept, key=int)):
        new = f"{number:0{digits}d}"
        if new == group:
            continue
        for item in [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{group}_")] + \
                [net for net in block.getNets() if net.getName().startswith(f"spare_{group}_")]:
            item.rename(f"spare_{new}_" + item.getName()[len(f"spare_{group}_"):])


def layout_distances(block, settings):
    """Registers, whole groups and the distance from each register to each
    group, as the check finds them."""
    names, registers = register_points(block)
    groups = find_groups(block, spare_plan(settings))
    group_names, distance = group_distances(block, groups, spare_plan(settings), names, registers)
    return names, registers, group_names, distance


def loop_register(block, settings, names, registers):
    """The loop register nearest the centre of the loop registers."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    x, y = register_centre(block, settings["LOOP_REGISTERS"])
    rows = [row for row, name in enumerate(names) if re.match(settings["LOOP_REGISTERS"], name)]
    return min(rows, key=lambda row: math.hypot(registers[row][0] - x / dbu, registers[row][1] - y / dbu))


def inject(def_file, bad_file, fault, settings):
    """A copy of a layout with one fault in its spare cells."""
    db, block = load(def_file, settings)
    dbu = db.getTech().getDbUnitsPerMicron()
    reach = float(settings["SPARE_CHECK_REACH"])
    macro, channel_x, channel_y = channel_point(block, settings)
    if fault == "channel":
        group = nearest_group(block, channel_x, channel_y)
    else:
        group = nearest_group(block, *register_centre(block, settings["LOOP_REGISTERS"]))
    prefix = f"spare_{group}_"

    if fault == "bare":
        delete_cells(block, "spare_")
        note = "every spare cell deleted"
    elif fault == "group":
        names, registers, group_names, distance = layout_distances(block, settings)
        row = loop_register(block, settings, names, registers)
        doomed = [group for column, group in enumerate(group_names) if distance[row, column] <= reach]
        for group in doomed:
            delete_cells(block, f"spare_{group}_")
        more = f", and {len(doomed) - 1} group{'s' if len(doomed) > 2 else ''} more" if len(doomed) > 1 else ""
        note = (f"spare_{doomed[0]} deleted with its tie nets{more}, every whole group within {reach:.0f} um of "
                f"{names[row]}")
    elif fault == "alone":
        # The usable group that most registers reach goes first, until fewer
        # groups than the plan asks for are usable alone. No register is left
        # out of reach, since each group goes only while it is usable alone.
        names, registers, group_names, distance = layout_distances(block, settings)
        limit = float(settings["SPARE_ALONE_SHARE"])
        doomed = []
        while True:
            usable, whole, _ = usable_alone(distance, reach)
            share = 100.0 * usable.sum() / whole.sum()
            if doomed and share < limit:
                break
            columns = numpy.nonzero(usable)[0]
            if not len(columns):
                raise RuntimeError("no group is usable alone, so none can be deleted")
            reached = (distance <= reach).sum(axis=0)
            column = columns[reached[columns].argmax()]
            doomed.append(group_names[column])
            distance[:, column] = numpy.inf
        for group in doomed:
            delete_cells(block, f"spare_{group}_")
        renumber(block, [group for group in group_names if group not in doomed])
        deleted = f"{len(doomed)} groups deleted with their tie nets" if len(doomed) > 1 \
            else "1 group deleted with its tie nets"
        note = (f"{deleted}, spare_{doomed[0]} first, each usable alone when it went, and the rest numbered again, "
                f"which leaves {int(usable.sum())} of {int(whole.sum())} groups usable alone")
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


def inject_edits(def_file, bad_file, fault, settings, edits, applied):
    """A copy of a layout that carries an edit list, with the connections of
    a list made first where one is given to apply, and for the faults wrong
    and unlisted one connection that differs from the list."""
    _, block = load(def_file, settings)
    if applied is not None:
        apply_edits(block, applied)
    inputs = sorted(((key, net) for key, net in edits.spare_pins.items()
                     if net is not None and find_inst(block, key[0]).findITerm(key[1]).isInputSignal()),
                    key=lambda item: edits.lines[item[0]])
    if not inputs and fault != "reach":
        raise RuntimeError(f"{edits.path} connects no spare input")
    (cell, pin), listed_net = inputs[0] if inputs else ((None, None), None)

    if fault == "wrong":
        inst = find_inst(block, cell)
        net = functional_net(block, inst)
        if net.getName() == listed_net:
            raise RuntimeError(f"the register nearest {cell} is on {listed_net} already")
        move(inst.findITerm(pin), net)
        note = f"{cell}/{pin} on {net.getName()}, where the edit list puts it on {listed_net}"
    elif fault == "unlisted":
        group = SPARE.match(cell).group(1)
        spare = next(inst for kind in spare_plan(settings) for inst in [block.findInst(f"spare_{group}_{kind}_0")]
                     if inst is not None and inst.getName() not in edits.used and tie_pin(inst) is None)
        iterm = next(iterm for iterm in sorted(spare.getITerms(), key=lambda iterm: iterm.getMTerm().getName())
                     if iterm.isInputSignal() and iterm.getMTerm().getName() != CLOCK_PIN)
        move(iterm, block.findNet(listed_net))
        note = f"{spare.getName()} with {iterm.getMTerm().getName()} on {listed_net}, which the edit list leaves out"
    else:
        groups = sorted({SPARE.match(name).group(1) for name in edits.used})
        more = f", and {len(groups) - 1} groups more" if len(groups) > 1 else ""
        note = f"spare_{groups[0]} used by {edits.path}{more}"
    odb.write_def(block, bad_file)
    print(f"fault {fault}: {note}")
    print(f"wrote {bad_file}")


def write_edits(def_file, edits_file, kind, settings, used):
    """An edit list for the bad cases, on the group or groups near the loop
    register that the layout's own list leaves whole: the trial takes a
    group's inverter onto the output of the register nearest it, and the
    reach list takes the buffer of every group in reach of the register."""
    _, block = load(def_file, settings)
    reach = float(settings["SPARE_CHECK_REACH"])
    names, registers, group_names, distance = layout_distances(block, settings)
    row = loop_register(block, settings, names, registers)
    columns = [column for column, group in enumerate(group_names)
               if numpy.isfinite(distance[row, column]) and group not in used]
    if not columns:
        raise RuntimeError(f"no whole group is free for {names[row]}")
    if kind == "trial":
        group = group_names[min(columns, key=lambda column: distance[row, column])]
        inverter = f"spare_{group}_inv_0"
        x, y = centre(block.findInst(inverter))
        outputs = [inst for inst in block.getInsts() if REGISTER.match(inst.getMaster().getName())
                   and not inst.getName().startswith("spare_") and inst.findITerm("Q").getNet() is not None]
        register = min(outputs, key=lambda inst: math.hypot(centre(inst)[0] - x, centre(inst)[1] - y))
        lines = ["net spare_trial_net", f"connect {inverter} A {register.findITerm('Q').getNet().getName()}",
                 f"connect {inverter} Y spare_trial_net"]
    else:
        lines = [f"disconnect spare_{group_names[column]}_buf_0 A" for column in columns
                 if distance[row, column] <= reach]
    with open(edits_file, "w") as edits:
        edits.write("\n".join(lines) + "\n")
    print(f"edits {kind}: {len(lines)} lines for {names[row]}")
    print(f"wrote {edits_file}")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    missing = [name for name in SETTINGS
               if name not in os.environ or not (os.environ[name].strip() or name in keepout.OPTIONAL)]
    if missing:
        print(f"SPARE CHECK FAIL: settings missing from the environment: {missing}")
        return 1
    settings = {name: os.environ[name] for name in SETTINGS}
    edits_path = os.environ.get("SPARE_EDITS", "").strip()

    if len(arguments) == 4 and arguments[0] == "--inject" and arguments[1] in FAULTS:
        if not os.environ.get("LOOP_REGISTERS"):
            print("SPARE CHECK FAIL: LOOP_REGISTERS missing from the environment")
            return 1
        settings["LOOP_REGISTERS"] = os.environ["LOOP_REGISTERS"]
        inject(arguments[2], arguments[3], arguments[1], settings)
        return 0
    if len(arguments) == 4 and arguments[0] == "--edits" and arguments[1] in ("trial", "reach"):
        if not os.environ.get("LOOP_REGISTERS"):
            print("SPARE CHECK FAIL: LOOP_REGISTERS missing from the environment")
            return 1
        settings["LOOP_REGISTERS"] = os.environ["LOOP_REGISTERS"]
        used = set()
        if edits_path:
            edits = read_edits(edits_path)
            if edits is None:
                for failure in failures:
                    print(f"FAIL: {failure}")
                print(f"SPARE CHECK FAIL: no list {arguments[1]} written, {edits_path} has faults")
                return 1
            used = {SPARE.match(cell).group(1) for cell in edits.used}
        write_edits(arguments[2], arguments[3], arguments[1], settings, used)
        return 0
    if len(arguments) == 4 and arguments[0] == "--inject" and arguments[1] in EDIT_FAULTS:
        if not edits_path:
            print(f"SPARE CHECK FAIL: the fault {arguments[1]} needs an edit list in SPARE_EDITS")
            return 1
        applied_path = os.environ.get("SPARE_APPLY", "").strip()
        edits = read_edits(edits_path)
        applied = read_edits(applied_path) if applied_path else None
        if edits is None or (applied_path and applied is None):
            for failure in failures:
                print(f"FAIL: {failure}")
            print(f"SPARE CHECK FAIL: no fault {arguments[1]} written, an edit list has faults")
            return 1
        inject_edits(arguments[2], arguments[3], arguments[1], settings, edits, applied)
        return 0
    if len(arguments) != 1:
        print("usage: [SPARE_EDITS=EDITS.txt] openroad -python -exit scripts/check_spares.py LAYOUT.def")
        print(f"       openroad -python -exit scripts/check_spares.py --inject {'|'.join(FAULTS)} LAYOUT.def BAD.def")
        print(f"       SPARE_EDITS=EDITS.txt [SPARE_APPLY=EDITS.txt] openroad -python -exit "
              f"scripts/check_spares.py --inject {'|'.join(EDIT_FAULTS)} LAYOUT.def BAD.def")
        print("       [SPARE_EDITS=EDITS.txt] openroad -python -exit scripts/check_spares.py --edits trial|reach "
              "LAYOUT.def EDITS.txt")
        return 1
    def_file = arguments[0]
    result = None
    try:
        result = run(def_file, settings, edits_path)
    except Exception as error:
        failures.append(f"check stopped: {error!r}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or result is None:
        print(f"SPARE CHECK FAIL: {len(failures)} failures, {def_file}")
        return 1
    (area, share), group_count, edits = result
    used = f", {len(edits.used)} spares used by {edits.path}" if edits is not None else ""
    print(f"SPARE CHECK PASS: {group_count} groups, {area:.0f} um2 ({share:.2f} %){used}, {def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
