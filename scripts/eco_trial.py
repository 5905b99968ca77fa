import os
import re
import sys

import numpy
import odb

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SPARE_CELLS", "SPARE_CHECK_REACH"]
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"^sg13g2_s?df")
INVERTER = re.compile(r"^sg13g2_inv_")
GATE = re.compile(r"^sg13g2_(nand2|nor2)_")
TIE = re.compile(r"^sg13g2_tie")

# The committed lists of the macro, named in the files' own text wherever they
# are written
HOME = os.environ.get("ECO_TRIAL_HOME", "tests/eco")

# The pair and its wires to a group within the reach add a few hundred ps at
# the slow corner and only add to hold, so these bounds leave ample margin
SETUP_MIN = 2.0
HOLD_MIN = 0.2


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def plain(name):
    """A name that an edit list and sign-off give the same way: no escaped
    bus bracket."""
    return "\\" not in name and "[" not in name


def load(def_file, settings):
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    return chip.getBlock()


def read_slack(path):
    slack = {}
    with open(path) as slack_file:
        for number, line in enumerate(slack_file, 1):
            words = line.split()
            if len(words) != 3:
                raise RuntimeError(f"{path} line {number} is not 'pin setup hold'")
            slack[words[0]] = (float(words[1]), float(words[2]))
    if not slack:
        raise RuntimeError(f"{path} holds no pin")
    return slack


# SPARE GROUPS

def output_open(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            others = [other for other in iterm.getNet().getITerms() if other.getInst().getName() != inst.getName()]
            if others or iterm.getNet().getBTerms():
                return False
    return True


def whole_groups(block, kinds):
    """Groups that hold every kind of SPARE_CELLS with every output but the
    ties' open, by number, each a map of kind to cells."""
    groups = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(inst)
    if not groups:
        raise RuntimeError("the layout has no spare groups")
    return {group: members for group, members in groups.items()
            if kinds <= set(members) and all(output_open(inst) for insts in members.values() for inst in insts
                                             if not TIE.match(inst.getMaster().getName()))}


def pair_cells(members):
    """Two inverting cells of a group, an inverter first, or None."""
    cells = sorted((inst for insts in members.values() for inst in insts), key=lambda inst: inst.getName())
    inverters = [inst for inst in cells if INVERTER.match(inst.getMaster().getName())]
    gates = [inst for inst in cells if GATE.match(inst.getMaster().getName())]
    if not inverters or len(inverters) + len(gates) < 2:
        return None
    return (inverters + gates)[:2]


def group_distance(points, members, dbu):
    """From each point to a group, as the spare check measures it: the largest
    over the group's kinds of the distance to its nearest cell of that kind."""
    worst = numpy.zeros(len(points))
    for kind, insts in members.items():
        cells = numpy.array([centre(inst) for inst in insts]) / dbu
        offsets = points[:, None, :] - cells[None, :, :]
        worst = numpy.maximum(worst, numpy.hypot(offsets[:, :, 0], offsets[:, :, 1]).min(axis=1))
    return worst


def reach_table(block, groups, reach):
    """Registers, groups in order, and for each register the whole groups
    within reach."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    registers = [inst for inst in block.getInsts()
                 if REGISTER.match(inst.getMaster().getName()) and not SPARE.match(inst.getName())]
    if not registers:
        raise RuntimeError("the layout has no registers")
    points = numpy.array([centre(inst) for inst in registers]) / dbu
    names = sorted(groups, key=int)
    distance = numpy.column_stack([group_distance(points, groups[group], dbu) for group in names])
    return registers, names, distance <= reach


# EDITS

def pin_names(inst):
    inputs = sorted(iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal())
    outputs = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        raise RuntimeError(f"{inst.getName()} has {len(outputs)} outputs")
    return inputs, outputs[0]


def pair_edits(cells, source, load, load_pin, prefix):
    """An inverter pair from source to the load's pin. A two-input gate as the
    second inverter has both inputs joined."""
    first, second = cells
    first_inputs, first_output = pin_names(first)
    second_inputs, second_output = pin_names(second)
    return [
        f"net {prefix}_n",
        f"net {prefix}",
        f"connect {first.getName()} {first_inputs[0]} {source}",
        f"connect {first.getName()} {first_output} {prefix}_n",
    ] + [f"connect {second.getName()} {pin} {prefix}_n" for pin in second_inputs] + [
        f"connect {second.getName()} {second_output} {prefix}",
        f"rewire {load.getName()} {load_pin} {prefix}",
    ]


def register_source(iterm):
    """The net on a pin when a register of the design drives it directly."""
    net = iterm.getNet()
    if net is None or net.getBTerms() or not plain(net.getName()):
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) != 1:
        return None
    driver = drivers[0].getInst()
    if not REGISTER.match(driver.getMaster().getName()) or SPARE.match(driver.getName()):
        return None
    return driver, net


def trial_connection(block, slack, groups, free, dbu):
    """Among the timed pins with ample slack that a register drives directly,
    the one nearest a whole group that an edit may use, and that group."""
    candidates = []
    for name, (setup, hold) in sorted(slack.items()):
        if setup < SETUP_MIN or hold < HOLD_MIN:
            continue
        cell, _, pin = name.rpartition("/")
        if not plain(cell):
            continue
        inst = block.findInst(cell)
        iterm = inst.findITerm(pin) if inst is not None else None
        source = register_source(iterm) if iterm is not None else None
        if source is None or SPARE.match(cell) or REGISTER.match(inst.getMaster().getName()):
            continue
        candidates.append((inst, pin, source, setup, hold))
    if not candidates:
        raise RuntimeError(f"no pin that a register drives has {SETUP_MIN} ns of setup and {HOLD_MIN} ns of hold slack")
    usable = [group for group in free if pair_cells(groups[group]) is not None]
    if not usable:
        raise RuntimeError("no whole group that an edit may use holds an inverter pair")
    points = numpy.array([centre(inst) for inst, *_ in candidates]) / dbu
    distance = numpy.column_stack([group_distance(points, {"pair": pair_cells(groups[group])}, dbu)
                                   for group in usable])
    nearest = distance.argmin(axis=1)
    best = min(range(len(candidates)), key=lambda index: (round(distance[index, nearest[index]], 1),
                                                          -candidates[index][3], candidates[index][0].getName()))
    return candidates[best], usable[nearest[best]], distance[best, nearest[best]]


def reach_connection(registers, names, within, taken):
    """A register with the fewest whole groups in reach, none of them taken
    by the trial, those groups, and a load on its output that an edit may
    move."""
    counts = within.sum(axis=1)
    order = sorted((count, registers[index].getName(), index) for index, count in enumerate(counts) if count > 0)
    for count, _, index in order:
        if within[index, names.index(taken)]:
            continue
        output = registers[index].findITerm("Q")
        net = output.getNet() if output is not None else None
        if net is None or not plain(net.getName()):
            continue
        loads = sorted((iterm for iterm in net.getITerms() if iterm.isInputSignal()
                        and plain(iterm.getInst().getName()) and not SPARE.match(iterm.getInst().getName())),
                       key=lambda iterm: (iterm.getInst().getName(), iterm.getMTerm().getName()))
        if loads:
            groups = [names[column] for column in numpy.nonzero(within[index])[0]]
            return registers[index], net, loads[0], groups
    raise RuntimeError("no register with a group in reach drives a load that an edit may move")


# FILES

def header(base, text):
    return [f"# Generated by scripts/eco_trial.py from {base} (make eco-trial-lists); not edited by hand.",
            *[f"# {line.replace(chr(92), '')}" for line in text]]


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    if len(arguments) != 3:
        print("usage: openroad -python scripts/eco_trial.py BASE.def SLACK.txt OUT_DIR")
        return 1
    missing = [name for name in SETTINGS if not os.environ.get(name)]
    if missing:
        print(f"ECO TRIAL FAIL: settings missing from the environment: {missing}")
        return 1
    base, slack_file, out_dir = arguments
    settings = {name: os.environ[name] for name in SETTINGS}
    kinds = {entry.partition(":")[0] for entry in settings["SPARE_CELLS"].split()}
    reach = float(settings["SPARE_CHECK_REACH"])

    block = load(base, settings)
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    groups = whole_groups(block, kinds)
    if not groups:
        raise RuntimeError("the layout has no whole spare group")
    registers, names, within = reach_table(block, groups, reach)
    only = within.sum(axis=1) == 1
    sole = set(names[column] for column in within[only].argmax(axis=1)) if only.any() else set()
    free = [group for group in names if group not in sole]
    print(f"whole groups: {len(names)}, of them {len(free)} free to use alone")

    # TRIAL
    (load_cell, load_pin, (register, net), setup, hold), group, distance = \
        trial_connection(block, read_slack(slack_file), groups, free, dbu)
    cells = pair_cells(groups[group])
    trial = pair_edits(cells, net.getName(), load_cell, load_pin, "eco_trial")
    kind_text = " and ".join(SPARE.match(cell.getName()).group(2) for cell in cells)
    write(os.path.join(out_dir, "trial_edits.txt"), header(base, [
        f"Trial of the metal-only ECO stage, function-neutral: an inverter pair ({kind_text}) of spare_{group},",
        f"the nearest whole group that an edit may use, {distance:.1f} um away, between {register.getName()}",
        f"and {load_cell.getName()}/{load_pin} of the bus read mux. The base's slack at that pin is",
        f"{setup:.3f} ns setup and {hold:.3f} ns hold, the worst of both modes at both corners.",
    ]) + trial)
    print(f"trial: spare_{group} between {register.getName()} and {load_cell.getName()}/{load_pin}, "
          f"{distance:.1f} um, slack {setup:.3f} ns setup, {hold:.3f} ns hold")

    # FROZEN EXCEPTIONS
    changed = [cell.getName() for cell in cells] + [load_cell.getName()]
    write(os.path.join(out_dir, "trial_frozen.toml"), header(base, [
        f"Sign-off's frozen comparison of the trial of {HOME}/trial_edits.txt with its base",
    ]) + [
        "[frozen]",
        "except = [" + ", ".join(f'"{name}"' for name in changed) + "]",
        f'reason = "the trial edit list {HOME}/trial_edits.txt: an inverter pair of spare_{group} comes into use, '
        f'and {load_cell.getName()}/{load_pin} is rewired to it"',
    ])

    # REACH FAULT
    victim, victim_net, victim_load, reach_groups = reach_connection(registers, names, within, group)
    reach_edits = []
    source = victim_net.getName()
    for index, reach_group in enumerate(reach_groups):
        pair = pair_cells(groups[reach_group])
        if pair is None:
            raise RuntimeError(f"spare_{reach_group} holds no inverter pair")
        last = index == len(reach_groups) - 1
        prefix = f"eco_reach_{index}"
        edits = pair_edits(pair, source, victim_load.getInst(), victim_load.getMTerm().getName(), prefix)
        reach_edits += edits if last else edits[:-1]
        source = prefix
    groups_text = ", ".join(f"spare_{reach_group}" for reach_group in reach_groups)
    each = "it" if len(reach_groups) == 1 else "each, in a chain,"
    write(os.path.join(out_dir, "spare_reach_edits.txt"), header(base, [
        f"Function-neutral, but {victim.getName()} has no other whole group within {reach:.0f} um than",
        f"{groups_text}, which this list takes: an inverter pair of {each} in front of",
        f"{victim_load.getInst().getName()}/{victim_load.getMTerm().getName()}. The spare check must fail on it.",
    ]) + reach_edits)

    # STAGE FAULTS
    spare = cells[0].getName()
    spare_input = pin_names(cells[0])[0][0]
    master = cells[0].getMaster().getName()
    resized = re.sub(r"_\d+$", "_1" if not master.endswith("_1") else "_2", master)
    write(os.path.join(out_dir, "bad_edits.txt"), header(base, [
        "Faults that the metal-only ECO stage must refuse, one a line",
    ]) + [
        f"move {load_cell.getName()} 1000 1000",
        f"connect {load_cell.getName()} {load_pin} {net.getName()}",
        f"rewire {spare} {spare_input} {net.getName()}",
        f"connect {spare} {spare_input} no_such_net",
        f"size {spare} {resized}",
        f"swing {spare}",
    ])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"ECO TRIAL FAIL: {error}")
        sys.exit(1)
