#!/usr/bin/env python3
"""Bit-slice slot check"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "MXR90": "FW", "MYR90": "FE", "R270": "E"}


def read_slots(path):
    slots = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[0] != "instance":
            sys.exit(f"error: {path} has no slot header")
        for line in table:
            name, x, y, orient = line.rstrip("\n").split("\t")
            slots[name] = (int(x), int(y), ORIENTS.get(orient, orient))
    return slots


def read_components(path):
    places = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, _, _, x, y, orient = match.groups()
                    places[name] = (int(x), int(y), orient)
    if not places:
        sys.exit(f"error: no placed components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slots", help="slots written by the bit-slice placement")
    parser.add_argument("layout", help="DEF to compare")
    args = parser.parse_args()

    slots = read_slots(args.slots)
    places = read_components(args.layout)
    print(f"checking {len(slots)} bit-slice registers in {args.layout}")
    moved = 0
    for name, slot in sorted(slots.items()):
        place = places.get(name)
        if place is None:
            print(f"missing  {name}")
            moved += 1
        elif place != slot:
            print(f"moved    {name} from {slot} to {place}")
            moved += 1
    print(f"{moved} of {len(slots)} registers away from their slots")
    sys.exit(1 if moved else 0)


if __name__ == "__main__":
    main()
