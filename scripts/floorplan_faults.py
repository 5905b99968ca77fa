#!/usr/bin/env python3
import argparse
import re
import sys

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
# Buffers take the sites of fill cells of their own width, so the copy stays legal
EXTRA_MASTER = "sg13g2_buf_4"
FILL_MASTER = "sg13g2_fill_8"


def move_pin(lines, port):
    """One pin moved along its edge by one track of its layer."""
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
    axis = "Y" if edge in ("west", "east") else "X"
    track = re.search(rf"TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer.group(1)} ;", text)
    if track is None:
        raise ValueError(f"no {axis} tracks on {layer.group(1)}")
    step = int(track.group(1))
    moved = (x, y + step) if axis == "Y" else (x + step, y)
    lines[number] = lines[number][:place.start(1)] + f"{moved[0]} {moved[1]}" + lines[number][place.end(2):]
    return f"pin {port} moved from ({x}, {y}) to ({moved[0]}, {moved[1]}), one {layer.group(1)} track of {step} units"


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
    moved = faults.add_parser("move-pin")
    moved.add_argument("port")
    extra = faults.add_parser("extra-cells")
    extra.add_argument("count", type=int)
    for fault in (moved, extra):
        fault.add_argument("layout", metavar="IN.def")
        fault.add_argument("copy", metavar="OUT.def")
    arguments = parser.parse_args()

    lines = open(arguments.layout).readlines()
    try:
        if arguments.fault == "move-pin":
            done = move_pin(lines, arguments.port)
        else:
            done = extra_cells(lines, arguments.count)
    except ValueError as error:
        print(f"FLOORPLAN FAULT FAIL: {arguments.layout}: {error}", file=sys.stderr)
        return 1
    with open(arguments.copy, "w") as copy:
        copy.writelines(lines)
    print(f"floorplan fault: {done}, in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
