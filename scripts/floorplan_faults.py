#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
# A pin taken out of its stretch lands this far beyond its end, in microns
STRETCH_MARGIN = 5.0
# Buffers take the sites of fill cells of their own width, so the copy stays legal
EXTRA_MASTER = "sg13g2_buf_4"
FILL_MASTER = "sg13g2_fill_8"


def find_pin(lines, port):
    """The die, and the pin's edge, layer and placement line with its point."""
    text = "".join(lines)
    die = re.search(rf"DIEAREA\s+{POINT}\s+{POINT}", text)
    x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf"\s*-\s+{re.escape(port)}\s+\+\s+NET", line)), None)
    if start is None:
        raise ValueError(f"no pin {port}")
    layer = place = None
    for number in range(start, len(lines)):
        layer = layer or re.search(r"LAYER\s+(\S+)", lines[number])
        place = re.search(rf"\+\s+(?:PLACED|FIXED)\s+{POINT}", lines[number])
        if place:
            break
    if layer is None or place is None:
        raise ValueError(f"pin {port} has no layer or placement")
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
    edge = min(distances, key=distances.get)
    return text, (x_min, y_min, x_max, y_max), edge, layer.group(1), number, place


def track_step(text, axis, layer):
    track = re.search(rf"TRACKS {axis} (-?\d+) DO \d+ STEP (\d+) LAYER {layer} ;", text)
    if track is None:
        raise ValueError(f"no {axis} tracks on {layer}")
    return int(track.group(1)), int(track.group(2))


def place_pin(lines, number, place, x, y):
    lines[number] = lines[number][:place.start(1)] + f"{x} {y}" + lines[number][place.end(2):]


def move_pin(lines, port):
    """One pin moved along its edge by one track of its layer."""
    text, _, edge, layer, number, place = find_pin(lines, port)
    x, y = int(place.group(1)), int(place.group(2))
    axis = "Y" if edge in ("west", "east") else "X"
    _, step = track_step(text, axis, layer)
    moved = (x, y + step) if axis == "Y" else (x + step, y)
    place_pin(lines, number, place, *moved)
    return f"pin {port} moved from ({x}, {y}) to ({moved[0]}, {moved[1]}), one {layer} track of {step} units"


def opposite_edge(lines, port):
    """One pin mirrored onto the opposite edge of the die, at the same place along it."""
    _, die, edge, _, number, place = find_pin(lines, port)
    x, y = int(place.group(1)), int(place.group(2))
    if edge in ("west", "east"):
        moved = (die[0] + die[2] - x, y)
    else:
        moved = (x, die[1] + die[3] - y)
    opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[edge]
    place_pin(lines, number, place, *moved)
    return f"pin {port} moved from the {edge} edge at ({x}, {y}) to the {opposite} edge at ({moved[0]}, {moved[1]})"


def out_of_stretch(lines, port):
    """One pin moved along its edge to just beyond the stretch that PIN_EDGES gives it."""
    text, die, edge, layer, number, place = find_pin(lines, port)
    x, y = int(place.group(1)), int(place.group(2))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    stretch = None
    for entry in os.environ.get("PIN_EDGES", "").split():
        match = re.fullmatch(r"(north|south|east|west):([0-9.]+)-([0-9.]+)=(.+)", entry)
        if match is None:
            raise ValueError(f"PIN_EDGES: unread entry '{entry}'")
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in match.group(4).split(",")):
            stretch = (match.group(1), float(match.group(2)), float(match.group(3)))
    if stretch is None or stretch[0] != edge:
        raise ValueError(f"PIN_EDGES gives pin {port} no stretch of the {edge} edge it lies on")
    along_x = edge in ("south", "north")
    start, length = (die[0], die[2] - die[0]) if along_x else (die[1], die[3] - die[1])
    low, high = round(stretch[1] * units), round(stretch[2] * units)
    margin = round(STRETCH_MARGIN * units)
    if low - margin > 0:
        target = low - margin
    elif high + margin < length:
        target = high + margin
    else:
        raise ValueError(f"the stretch {stretch[1]:g}-{stretch[2]:g} um of pin {port} leaves no room on its edge")
    offset, step = track_step(text, "X" if along_x else "Y", layer)
    target = offset + (start + target - offset) // step * step
    moved = (target, y) if along_x else (x, target)
    place_pin(lines, number, place, *moved)
    return (f"pin {port} moved along the {edge} edge from ({x}, {y}) to ({moved[0]}, {moved[1]}), "
            f"outside its stretch {stretch[1]:g}-{stretch[2]:g} um")


def extra_cells(lines, count):
    """Buffers in the sites of evenly spread fill cells."""
    fills = [number for number, line in enumerate(lines) if re.match(rf"\s*-\s+\S+\s+{FILL_MASTER}\s", line)]
    if len(fills) < count:
        raise ValueError(f"{len(fills)} {FILL_MASTER} cells, fewer than {count}")
    for index in range(count):
        number = fills[index * len(fills) // count]
        place = re.search(rf"\+\s+(?:PLACED|FIXED)\s+{POINT}\s+(\S+)", lines[number])
        if place is None:
            raise ValueError(f"line {number + 1} holds no placement: {lines[number].strip()}")
        lines[number] = (f"    - extra_{index} {EXTRA_MASTER} + PLACED ( {place.group(1)} {place.group(2)} ) "
                         f"{place.group(3)} ;\n")
    return f"{count} {EXTRA_MASTER} cells placed in the sites of {FILL_MASTER} cells"


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a layout for the floorplan check's bad cases")
    faults = parser.add_subparsers(dest="fault", required=True)
    pin_faults = [faults.add_parser(name) for name in ("move-pin", "opposite-edge", "out-of-stretch")]
    for fault in pin_faults:
        fault.add_argument("port")
    extra = faults.add_parser("extra-cells")
    extra.add_argument("count", type=int)
    for fault in pin_faults + [extra]:
        fault.add_argument("layout", metavar="IN.def")
        fault.add_argument("copy", metavar="OUT.def")
    arguments = parser.parse_args()

    lines = open(arguments.layout).readlines()
    try:
        if arguments.fault == "extra-cells":
            done = extra_cells(lines, arguments.count)
        else:
            move = {"move-pin": move_pin, "opposite-edge": opposite_edge, "out-of-stretch": out_of_stretch}
            done = move[arguments.fault](lines, arguments.port)
    except ValueError as error:
        print(f"FLOORPLAN FAULT FAIL: {arguments.layout}: {error}", file=sys.stderr)
        return 1
    with open(arguments.copy, "w") as copy:
        copy.writelines(lines)
    print(f"floorplan fault: {done}, in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
