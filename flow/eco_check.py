import argparse
import hashlib
import re
import sys

# DEF READING
# Each section entry runs from its '- ' line to the ';' that ends it. The
# entries are kept as text, and only the parts that the comparison needs are
# taken apart.
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    sections = {name: {} for name in SECTIONS}
    header = []
    section = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in ("DIEAREA", "UNITS"):
                    header.append(line.strip())
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                sections[section][name] = text
    if entry or section is not None:
        raise ValueError("%s ends inside an entry of %s" % (path, section))
    for name in SECTIONS:
        if not sections[name]:
            raise ValueError("%s has no %s" % (path, name))
    return header, sections


def component(text):
    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", text)
    if not match:
        raise ValueError("unread component: %s" % text[:120])
    name, master, status, x, y, orient = match.groups()
    return master, (status, x, y, orient)


def net_parts(text):
    head, _, routing = text.partition(" + ")
    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    return pins, routing


# WIRE PER LAYER
# Length of the routed segments on each layer, and the vias up from it, from
# the ROUTED statements of a net. Patches (RECT) count as neither.
def wiring(routing):
    length = {}
    vias = {}
    for part in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        words = part.replace(";", " ").split()
        layer = words[0]
        points = []
        via = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:index + 3])
                index = close + 1
            elif words[index] == "RECT":
                break
            elif words[index] == "+":
                break
            else:
                via = words[index]
                index += 1
        previous = None
        for point in points:
            if previous is not None:
                x = previous[0] if point[0] == "*" else point[0]
                y = previous[1] if point[1] == "*" else point[1]
                length[layer] = length.get(layer, 0) + abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
                point = [x, y]
            previous = point
        if via is not None:
            vias[layer] = vias.get(layer, 0) + 1
    return length, vias


def digest(entries):
    return hashlib.sha256("\n".join(entries[name] for name in sorted(entries)).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--drc", required=True, help="the router's violation report of the change")
    parser.add_argument("--fill", default="sg13g2_fill_", help="prefix of the fill cells' masters")
    arguments = parser.parse_args()

    base_header, base = read_def(arguments.base)
    eco_header, eco = read_def(arguments.eco)
    faults = []
    lines = []

    # CELLS
    base_cells = {name: component(text) for name, text in base["COMPONENTS"].items()}
    eco_cells = {name: component(text) for name, text in eco["COMPONENTS"].items()}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])
    fill = sum(1 for master, _ in base_cells.values() if master.startswith(arguments.fill))
    lines.append("cells: %d in the base, %d after the change, %d of them fill" % (len(base_cells), len(eco_cells), fill))
    lines.append("cells added %d, removed %d, resized %d, moved %d" % (len(added), len(removed), len(resized), len(moved)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            before = base_cells.get(name)
            after = eco_cells.get(name)
            lines.append("  %s: %s %s -> %s" % (label, name, before, after))
        if names:
            faults.append("%d cells %s" % (len(names), label))

    # OUTLINE, PORTS AND SUPPLY
    for label, same in (("die and units", base_header == eco_header),
                        ("ports", digest(base["PINS"]) == digest(eco["PINS"])),
                        ("supply nets", digest(base["SPECIALNETS"]) == digest(eco["SPECIALNETS"]))):
        lines.append("%s: %s" % (label, "unchanged" if same else "changed"))
        if not same:
            faults.append(label + " changed")

    # NETS
    base_nets = {name: net_parts(text) for name, text in base["NETS"].items()}
    eco_nets = {name: net_parts(text) for name, text in eco["NETS"].items()}
    created = sorted(set(eco_nets) - set(base_nets))
    deleted = sorted(set(base_nets) - set(eco_nets))
    reconnected = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1])
    lines.append("nets created %d: %s" % (len(created), ", ".join(created) or "-"))
    lines.append("nets deleted %d: %s" % (len(deleted), ", ".join(deleted) or "-"))
    lines.append("nets reconnected %d: %s" % (len(reconnected), ", ".join(reconnected) or "-"))
    for name in reconnected:
        lost = sorted(base_nets[name][0] - eco_nets[name][0])
        gained = sorted(eco_nets[name][0] - base_nets[name][0])
        lines.append("  %s: lost %s, gained %s" % (name, " ".join("/".join(pin) for pin in lost) or "-",
                                                   " ".join("/".join(pin) for pin in gained) or "-"))
    lines.append("nets rerouted %d: %s" % (len(rerouted), ", ".join(rerouted[:20]) + (" ..." if len(rerouted) > 20 else "")))
    if deleted:
        faults.append("%d nets deleted" % len(deleted))

    # LAYERS
    # Wire and vias of the rerouted and created nets, before and after
    before_length, before_vias, after_length, after_vias = {}, {}, {}, {}
    for name in rerouted + created:
        for nets, length, vias in ((base_nets, before_length, before_vias), (eco_nets, after_length, after_vias)):
            if name in nets:
                net_length, net_vias = wiring(nets[name][1])
                for layer, value in net_length.items():
                    length[layer] = length.get(layer, 0) + value
                for layer, value in net_vias.items():
                    vias[layer] = vias.get(layer, 0) + value
    layers = sorted(set(before_length) | set(after_length) | set(before_vias) | set(after_vias))
    units = int(re.search(r"MICRONS (\d+)", " ".join(base_header)).group(1))
    lines.append("layer      wire before (um)  wire after (um)  vias up before  vias up after")
    for layer in layers:
        lines.append("%-10s %16.2f %16.2f %15d %14d" % (layer, before_length.get(layer, 0) / units, after_length.get(layer, 0) / units,
                                                         before_vias.get(layer, 0), after_vias.get(layer, 0)))

    # ROUTER VIOLATIONS
    with open(arguments.drc) as drc_file:
        drc_text = drc_file.read()
    violations = len(re.findall(r"^violation type:", drc_text, re.MULTILINE))
    if violations == 0 and drc_text.strip():
        faults.append("the router's report %s lists nothing in a known form" % arguments.drc)
    lines.append("router violations: %d" % violations)
    if violations:
        faults.append("%d router violations" % violations)

    for line in lines:
        print(line)
    if faults:
        print("ECO CHECK FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("ECO CHECK PASS: no cell added, removed, resized or moved, and a clean route")


if __name__ == "__main__":
    main()
