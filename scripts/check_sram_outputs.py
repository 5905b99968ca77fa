import os
import re
import statistics
import sys

import odb

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SRAM_OUTPUT_PIN", "SRAM_OUTPUT_BOUND"]
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
MACRO_COUNT = 8

# The read data reach their register through buffers, inverters and the
# register's own enable gate, which synthesis folds into an AND-OR gate, so
# up to four cells lie on the way.
LOGIC_DEPTH = 6

failures = []


def load(def_file, settings):
    if not os.path.isfile(def_file):
        raise RuntimeError(f"no layout {def_file}")
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    return db, chip.getBlock()


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def first_registers(iterm):
    """The register input pins that a macro output reaches through logic,
    stopping at the first register on each branch, each with the length of
    the way there from cell to cell."""
    found, seen = [], set()
    pending = [(iterm.getNet(), 0, centre(iterm), 0.0)]
    while pending:
        net, depth, source, length = pending.pop()
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster()
            x, y = centre(load)
            way = length + abs(x - source[0]) + abs(y - source[1])
            if REGISTER.match(master.getName()):
                found.append((load, way))
            elif not master.isBlock() and depth < LOGIC_DEPTH and inst.getName() not in seen:
                seen.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((output.getNet(), depth + 1, centre(output), way))
    return found


def measure(label, def_file, settings):
    _, block = load(def_file, settings)
    dbu = block.getDbUnitsPerMicron()
    bound = float(settings["SRAM_OUTPUT_BOUND"])
    prefix = settings["SRAM_OUTPUT_PIN"] + "["
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    if len(macros) != MACRO_COUNT:
        failures.append(f"{label}: {len(macros)} macros, not {MACRO_COUNT}")

    print(f"{label}: {def_file}")
    print(f"  {'macro':28} {'pins':>5} {'registers':>9} {'median um':>9} {'max um':>7} {'way um':>7}  farthest")
    for inst in macros:
        distances = []
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith(prefix) or iterm.getNet() is None:
                continue
            x, y = centre(iterm)
            registers = first_registers(iterm)
            if not registers:
                failures.append(f"{label}: {inst.getName()}/{iterm.getMTerm().getName()} reaches no register "
                                f"within {LOGIC_DEPTH} cells")
            for register, way in registers:
                rx, ry = centre(register)
                name = register.getInst().getName().replace("\\", "")
                distances.append(((abs(rx - x) + abs(ry - y)) / dbu, way / dbu, iterm.getMTerm().getName(),
                                  f"{name}/{register.getMTerm().getName()}"))
        if not distances:
            failures.append(f"{label}: {inst.getName()} has no connected {settings['SRAM_OUTPUT_PIN']} pin")
            continue
        pins = len({pin for _, _, pin, _ in distances})
        median = statistics.median(distance for distance, _, _, _ in distances)
        farthest = max(distances)
        longest = max(way for _, way, _, _ in distances)
        print(f"  {inst.getName():28} {pins:5d} {len(distances):9d} {median:9.0f} {farthest[0]:7.0f} {longest:7.0f}  "
              f"{farthest[2]} to {farthest[3]}")
        beyond = sum(1 for distance, _, _, _ in distances if distance > bound)
        if beyond:
            failures.append(f"{label}: {inst.getName()} has {beyond} of {len(distances)} read registers beyond "
                            f"{bound:.0f} um, median {median:.0f} um, farthest {farthest[0]:.0f} um")
        detours = sum(1 for distance, way, _, _ in distances if distance <= bound < way)
        if detours:
            failures.append(f"{label}: {inst.getName()} reaches {detours} of {len(distances)} read registers within "
                            f"{bound:.0f} um only by a longer way through the cells before them, up to {longest:.0f} um")


def inject(def_file, out_file, settings):
    """Writes a copy of the layout with one read register of the first macro
    moved twice the bound away from its pin, into the core."""
    _, block = load(def_file, settings)
    dbu = block.getDbUnitsPerMicron()
    macro = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    pin = next(iterm for iterm in macro.getITerms()
               if iterm.getMTerm().getName().startswith(settings["SRAM_OUTPUT_PIN"] + "[") and iterm.getNet())
    register = first_registers(pin)[0][0].getInst()
    core = block.getCoreArea()
    step = round(2 * float(settings["SRAM_OUTPUT_BOUND"]) * dbu)
    x, y = register.getLocation()
    y = y + step if y + step < core.yMax() else y - step
    register.setLocation(x, y)
    odb.write_def(block, out_file)
    print(f"moved {register.getName().replace(chr(92), '')} of {macro.getName()} by {step / dbu:.0f} um")


def main():
    missing = [name for name in SETTINGS if not os.environ.get(name)]
    if missing:
        print(f"SRAM OUTPUTS FAIL: settings missing from the environment: {missing}")
        return 2
    settings = {name: os.environ[name] for name in SETTINGS}
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    if len(arguments) == 3 and arguments[0] == "--inject":
        inject(arguments[1], arguments[2], settings)
        return 0
    if not arguments or any(":" not in word for word in arguments):
        print("usage: openroad -python -exit scripts/check_sram_outputs.py LABEL:LAYOUT.def ... | --inject IN.def OUT.def")
        return 2
    for word in arguments:
        label, def_file = word.split(":", 1)
        try:
            measure(label, def_file, settings)
        except Exception as error:
            failures.append(f"{label}: check stopped: {error!r}")
    for failure in failures:
        print(f"FAIL: {failure}")
    bound = float(settings["SRAM_OUTPUT_BOUND"])
    if failures:
        print(f"SRAM OUTPUTS FAIL: {len(failures)} failures against the bound of {bound:.0f} um")
    else:
        print(f"SRAM OUTPUTS PASS: every read register and the way to it within {bound:.0f} um of its "
              f"{settings['SRAM_OUTPUT_PIN']} pin")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
