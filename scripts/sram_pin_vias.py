#!/usr/bin/env python3
"""V4 vias at the SRAM pins of a routed DEF

Counts the V4 vias whose cut stands on the M4 row of an SRAM signal pin near the macro's pin edge, on the track
outside the edge and inside it, and among the inside ones those at pins that lie level with a supply stripe or within
M4 spacing of one, where a via shorts to the stripe.
"""

import argparse
import os
import re
import sys

M4_SPACING_UM = 0.024
NEAR_EDGE_UM = 0.150


def read_macro(path, name):
    """Size, M4 signal pin boxes and M4 supply stripes of a macro in its LEF, in um"""
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{name}\b(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"error: no macro {name} in {path}")
    body = match.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = []
    stripes = []
    for pin, block in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        supply = re.search(r"USE\s+(POWER|GROUND)", block) is not None
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", block, re.S):
            if layer != "M4":
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                box = tuple(map(float, rect))
                (stripes if supply else pins).append((pin, box))
    if not pins or not stripes:
        sys.exit(f"error: {name} has no M4 signal pins or supply stripes in {path}")
    return width, height, pins, stripes


def read_layout(path, master):
    """Macro places and the points of every V4 via of the regular nets"""
    macros = []
    vias = []
    section = None
    scale = None
    last = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and f" {master} " in line:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    sys.exit(f"error: {path}: an unplaced {master}: {line.strip()}")
                macros.append((line.split()[1], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
            elif section == "NETS":
                # Follow the points of each routing statement, where a star repeats the last coordinate
                if re.match(r"\s*(NEW|\+ ROUTED)\s", line):
                    last = None
                for x, y, via in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)(?:\s+(VIA45\w*))?", line):
                    if last is None and "*" in (x, y):
                        sys.exit(f"error: {path}: a starred point opens a statement: {line.strip()}")
                    point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                    last = point
                    if via:
                        vias.append((point[0] / scale, point[1] / scale))
    if scale is None or not macros:
        sys.exit(f"error: {path} has no units or no {master}")
    return macros, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/fakeregfile_128x64.lef"))
    parser.add_argument("--master", default="fakeregfile_128x64")
    args = parser.parse_args()

    width, _, pins, stripes = read_macro(args.lef, args.master)
    print(f"reading {args.layout}", flush=True)
    macros, vias = read_layout(args.layout, args.master)
    print(f"{len(macros)} {args.master} macros, {len(vias)} V4 vias on signal nets")

    # Sort the pins by how they lie against the stripes
    def exposure(box):
        if any(s[1] <= box[1] and box[3] <= s[3] for _, s in stripes):
            return "level"
        if any(box[1] < s[3] + M4_SPACING_UM and box[3] > s[1] - M4_SPACING_UM for _, s in stripes):
            return "touching"
        return "clear"

    rows = {}
    for instance, x, y, orient in macros:
        if orient not in ("N", "FN"):
            sys.exit(f"error: {instance} stands in {orient}, and only N and FN are read")
        for pin, box in pins:
            # The pins stand on the master's west edge, which FN mirrors to the east
            if box[0] > width / 2:
                sys.exit(f"error: {args.master} pin {pin} is not on the west edge")
            edge, inward = (x + box[0], 1) if orient == "N" else (x + width - box[0], -1)
            centre = round(y + (box[1] + box[3]) / 2, 3)
            rows.setdefault(centre, []).append((instance, pin, edge, inward, exposure(box)))

    counts = {"outside": 0, "edge": 0, "inside": 0}
    hazards = []
    reached = set()
    for vx, vy in vias:
        for instance, pin, edge, inward, kind in rows.get(round(vy, 3), []):
            offset = (vx - edge) * inward
            if -NEAR_EDGE_UM < offset < NEAR_EDGE_UM:
                place = "outside" if offset < 0 else ("edge" if offset <= 0.001 else "inside")
                counts[place] += 1
                reached.add((instance, pin))
                if place == "inside" and kind != "clear":
                    hazards.append(f"{instance}/{pin} ({kind}) at {offset * 1000:.0f} nm")
    total = sum(len(entries) for entries in rows.values())
    exposed = sum(1 for entries in rows.values() for entry in entries if entry[4] != "clear")
    print(f"{total} SRAM signal pins, {exposed} of them level with or touching a stripe, {len(reached)} reached by V4")
    print(f"V4 at SRAM pins: {counts['outside']} outside the pin edge, {counts['edge']} on it, "
          f"{counts['inside']} inside it, {len(hazards)} inside at a pin level with or touching a stripe")
    for hazard in hazards[:20]:
        print(f"  {hazard}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
