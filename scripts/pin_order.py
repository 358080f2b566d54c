#!/usr/bin/env python3
"""Pin order of the block for its neighbours"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+).*?\+ LAYER (\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S)


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die[3]) / units, int(die[4]) / units
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split(";")[1:]:
        match = PIN.search(entry)
        if match and "+ SPECIAL" not in entry:
            name, direction, layer, x, y = match.groups()
            pins.append((name, direction.lower(), layer, int(x) / units, int(y) / units))
    return width, height, pins


def edge_of(x, y, width, height):
    sides = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--expect", type=int, default=0, help="number of signal pins the block must have")
    args = parser.parse_args()

    width, height, pins = read_pins(args.def_file)
    print(f"{len(pins)} signal pins on a die of {width:.2f} x {height:.2f} um")
    if not pins or (args.expect and len(pins) != args.expect):
        print(f"FAIL expected {args.expect} signal pins, found {len(pins)}")
        return 1

    # Order each edge along its length, west to east and south to north
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        along = x if edge in ("north", "south") else y
        rows.append((edge, along, name, direction, layer, x, y))
    rows.sort()

    with open(args.out, "w") as table:
        table.write("# Pin order of falakro_agg, written by scripts/pin_order.py from the final DEF\n")
        table.write("edge,position,name,direction,layer,x_um,y_um\n")
        position = {}
        for edge, _, name, direction, layer, x, y in rows:
            position[edge] = position.get(edge, -1) + 1
            table.write(f"{edge},{position[edge]},{name},{direction},{layer},{x:.3f},{y:.3f}\n")
    for edge, count in sorted((e, n + 1) for e, n in position.items()):
        print(f"  {edge:6s} {count} pins")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
