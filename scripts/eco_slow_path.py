import os
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_trial import SETTINGS, SPARE, centre, load, pair_cells, pair_edits, plain, whole_groups

# Estimated delay of a chain of inverter pairs at the slow corner. The trial's
# pair added 0.18 ns beside its group. Chains of three and five pairs with 548
# and 1,009 um of hops between groups added 1.36 and 2.72 ns by the router's
# extraction, 1.5 and 1.8 ps/um beyond the pairs. The smaller figure is taken,
# so the chain errs long, toward missing 135 MHz. It aims at the path's slack
# and half the 0.926 ns between the grades.
PAIR_NS = 0.18
HOP_NS_PER_UM = 0.0015
AIM_NS = 0.45


def read_points(path):
    points = []
    with open(path) as points_file:
        for number, line in enumerate(points_file, 1):
            words = line.split()
            if len(words) != 3:
                raise RuntimeError(f"{path} line {number} is not 'pin slack endpoint'")
            points.append((words[0], float(words[1]), words[2]))
    if not points:
        raise RuntimeError(f"{path} holds no pin")
    return points


def single_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return len(drivers) + len(inputs) == 1


def slow_pin(block, points, trial_cells):
    """The first pin on the worst paths whose cell and net an edit list can
    name, and whose net has one driver."""
    for name, slack, endpoint in points:
        cell, _, pin = name.rpartition("/")
        if not plain(cell) or SPARE.match(cell) or cell in trial_cells:
            continue
        inst = block.findInst(cell)
        iterm = inst.findITerm(pin) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
        if net is None or not plain(net.getName()) or net.getName().startswith("eco_") or not single_driver(net):
            continue
        return inst, pin, net, slack, endpoint
    raise RuntimeError("no pin on the worst setup paths that an edit list can rewire")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    if len(arguments) != 5:
        print("usage: openroad -python scripts/eco_slow_path.py ECO.def POINTS.txt TRIAL_EDITS TRIAL_FROZEN OUT_DIR")
        return 1
    missing = [name for name in SETTINGS if not os.environ.get(name)]
    if missing:
        print(f"ECO SLOW PATH FAIL: settings missing from the environment: {missing}")
        return 1
    eco_def, points_file, trial_edits, trial_frozen, out_dir = arguments
    settings = {name: os.environ[name] for name in SETTINGS}
    kinds = {entry.partition(":")[0] for entry in settings["SPARE_CELLS"].split()}

    with open(trial_frozen, "rb") as frozen_file:
        trial_except = tomllib.load(frozen_file)["frozen"]["except"]
    block = load(eco_def, settings)
    dbu = block.getDb().getTech().getDbUnitsPerMicron()

    # PIN
    inst, pin, net, slack, endpoint = slow_pin(block, read_points(points_file), set(trial_except))
    if slack < 0:
        raise RuntimeError(f"the trial's worst setup slack is already {slack:.3f} ns")

    # CHAIN
    # Whole groups, each the nearest to the last, one pair each, until the
    # estimate reaches the aim. The trial's group is no longer whole in its
    # own layout.
    groups = whole_groups(block, kinds)
    pairs = {group: pair_cells(groups[group]) for group in groups}
    pairs = {group: cells for group, cells in pairs.items() if cells is not None}
    start = numpy.array(centre(inst)) / dbu
    where = {group: numpy.array(centre(cells[0])) / dbu for group, cells in pairs.items()}
    chain = []
    here = start
    hops = 0.0
    estimate = 0.0
    while estimate < slack + AIM_NS:
        left = [group for group in sorted(pairs, key=int) if group not in chain]
        if not left:
            raise RuntimeError(f"the whole groups run out at an estimate of {estimate:.3f} ns")
        group = min(left, key=lambda name: abs(where[name] - here).sum())
        hops += abs(where[group] - here).sum()
        here = where[group]
        chain.append(group)
        back = abs(start - here).sum()
        estimate = len(chain) * PAIR_NS + (hops + back) * HOP_NS_PER_UM

    edits = []
    source = net.getName()
    changed = []
    for index, group in enumerate(chain):
        cells = pairs[group]
        prefix = f"eco_slow_{index}"
        pair = pair_edits(cells, source, inst, pin, prefix)
        edits += pair if index == len(chain) - 1 else pair[:-1]
        changed += [cell.getName() for cell in cells]
        source = prefix
    changed.append(inst.getName())

    # FILES
    with open(trial_edits) as trial_file:
        trial = [line.rstrip("\n") for line in trial_file if not line.startswith("#")]
    groups_text = ", ".join(f"spare_{group}" for group in chain)
    with open(os.path.join(out_dir, "slow_edits.txt"), "w") as out:
        out.write("\n".join([
            f"# Written by scripts/eco_slow_path.py from {eco_def} for make eco-timing-bad.",
            f"# The trial {trial_edits} and a chain of {len(chain)} inverter pairs ({groups_text}), about {estimate:.2f} ns,",
            f"# in front of {inst.getName()}/{pin}, on the worst setup path at 135 MHz ({slack:.3f} ns, to {endpoint}).",
        ] + trial + edits) + "\n")
    names = trial_except + changed
    with open(os.path.join(out_dir, "slow_frozen.toml"), "w") as out:
        out.write("\n".join([
            "# Written by scripts/eco_slow_path.py for make eco-timing-bad",
            "[frozen]",
            "except = [" + ", ".join(f'"{name}"' for name in names) + "]",
            f'reason = "the trial and a chain of inverter pairs in front of {inst.getName()}/{pin}"',
        ]) + "\n")
    with open(os.path.join(out_dir, "endpoint.txt"), "w") as out:
        out.write(endpoint + "\n")
    print(f"slow path: {len(chain)} pairs ({groups_text}), about {estimate:.2f} ns, in front of "
          f"{inst.getName()}/{pin}, slack {slack:.3f} ns to {endpoint}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"ECO SLOW PATH FAIL: {error}")
        sys.exit(1)
