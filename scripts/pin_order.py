#!/usr/bin/env python3
import hashlib
import re
import sys

USAGE = "usage: pin_order.py REFERENCE.def > flow/pin_order.txt"


def main():
    if len(sys.argv) != 2:
        print(USAGE, file=sys.stderr)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units or "\nPINS" not in text:
        print(f"pin order: {path} has no DIEAREA, UNITS or PINS", file=sys.stderr)
        return 1
    dbu = int(units.group(1))
    x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
    section = text[text.index("\nPINS"):text.index("END PINS")]

    edges = {"west": [], "east": [], "south": [], "north": []}
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if not name or not place or not layer:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        edges[edge].append((along, name.group(1).replace("\\", ""), layer.group(1)))

    digest = hashlib.sha256(text.encode()).hexdigest()
    print("# Pin order of release 1.3's routed layout, which later outlines keep on every")
    print("# edge: edge, port, layer and offset in microns from the edge's first pin,")
    print("# bottom to top or left to right. Written by scripts/pin_order.py from the")
    print(f"# DEF with sha256 {digest}.")
    for edge, pins in edges.items():
        if not pins:
            continue
        pins.sort()
        first = pins[0][0]
        for along, name, layer in pins:
            print(f"{edge} {name} {layer} {(along - first) / dbu:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
