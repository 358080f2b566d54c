#!/usr/bin/env python3
"""Pin order of the block for its neighbours"""

import argparse
import os
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+).*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r".*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+) ;", re.M)

# Edge, file name, neighbour and the pins that belong to it
NEIGHBOURS = [
    ("north", "column_scan", "the column-scan block", ("row_",)),
    ("south", "result_merger", "the result merger", ("drain_",)),
    ("west", "west", "the chip's nets (APB, clocks, resets and scan)",
     ("apb_", "core_clk", "core_rst_n", "scan_", "test_mode")),
]


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if int(die[1]) or int(die[2]):
        sys.exit(f"error: the die of {path} does not start at the origin")
    width, height = int(die[3]), int(die[4])
    tracks = {(layer, axis): (int(start), int(step)) for axis, start, step, layer in TRACKS.findall(text)}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split(";")[1:]:
        if "+ SPECIAL" in entry or not entry.strip().startswith("-"):
            continue
        match = PIN.search(entry)
        if not match:
            sys.exit(f"error: unparsed pin in {path}: {entry.strip()[:80]}")
        name, direction, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if orient != "N":
            sys.exit(f"error: pin {name} is placed in orientation {orient}, which this script does not turn")
        x0, y0, x1, y1, x, y = map(int, (x0, y0, x1, y1, x, y))
        pins.append({"name": name, "direction": direction.lower(), "layer": layer,
                     "x": x + (x0 + x1) / 2, "y": y + (y0 + y1) / 2, "sx": x1 - x0, "sy": y1 - y0})
    return units, width, height, tracks, pins


def edge_of(pin, width, height):
    sides = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(sides, key=sides.get)


def microns(value, units):
    return f"{value / units:.3f}"


def neighbour_header(design, edge, neighbour, pins, units, width, height, tracks):
    size = lambda value: microns(value, units)
    vertical = edge in ("north", "south")
    layers = sorted({pin["layer"] for pin in pins})
    along = {pin["sx"] if vertical else pin["sy"] for pin in pins}
    depth = {pin["sy"] if vertical else pin["sx"] for pin in pins}
    lines = [
        f"{design} pins on the {edge} edge, facing {neighbour}",
        "Written by scripts/pin_order.py from the final DEF of the block.",
        f"Block frame: the origin is the lower-left corner of the die, which is {size(width)} um wide and "
        f"{size(height)} um high. Each place is the centre of a pin shape in um.",
        f"offset_um runs along the edge from its {'west' if vertical else 'south'} end, and pitch_um is the "
        "distance from the pin before.",
        f"Shapes on {', '.join(layers)} are {'/'.join(size(v) for v in sorted(along))} um wide along the edge "
        f"and reach {'/'.join(size(v) for v in sorted(depth))} um into the block.",
    ]
    for layer in layers:
        axis = "X" if vertical else "Y"
        if (layer, axis) not in tracks:
            continue
        start, step = tracks[(layer, axis)]
        lines.append(f"The {layer} tracks of the block lie at {axis.lower()} = {size(start)} + {size(step)} n um.")
        if vertical:
            mirrored = (2 * start - width) % step
            lines.append(f"A copy keeps these pins on a chip track grid of the same offset and step when its X is a "
                         f"multiple of {size(step)} um in orientation N, and {size(mirrored)} um more than "
                         "such a multiple in FN.")
        else:
            lines.append(f"A copy keeps these pins on a chip track grid of the same offset and step when its Y is a "
                         f"multiple of {size(step)} um, in orientation N or FN.")
    lines.append("A copy placed at (X, Y) in orientation N has a pin at (x, y) at (X + x, Y + y).")
    mirrored_edge = {"north": "still faces north", "south": "still faces south", "west": "moves to the east edge"}[edge]
    lines.append(f"A copy placed at (X, Y) in orientation FN, mirrored about the vertical axis, has it at "
                 f"(X + {size(width)} - x, Y + y). This edge {mirrored_edge}"
                 + (", and its order runs from east to west." if vertical else ", in the same order from south to north."))
    lines.append("Orientations S and FS turn the north edge to the south, so they do not fit between the column-scan "
                 "block and the result merger.")
    return "".join(f"# {line}\n" for line in lines)


def write_neighbours(design, folder, rows, units, width, height, tracks):
    os.makedirs(folder, exist_ok=True)
    taken = set()
    for edge, file_name, neighbour, prefixes in NEIGHBOURS:
        pins = [pin for pin in rows if pin["edge"] == edge]
        strays = [pin["name"] for pin in pins if not pin["name"].startswith(prefixes)]
        missing = [pin for pin in rows if pin["edge"] != edge and pin["name"].startswith(prefixes)]
        if strays or missing:
            print(f"FAIL {edge} edge: {len(strays)} pins of other neighbours {strays[:4]}, "
                  f"{len(missing)} of its own on other edges {[pin['name'] for pin in missing[:4]]}")
            return 1
        path = os.path.join(folder, f"{design}_pins_{file_name}.csv")
        with open(path, "w") as table:
            table.write(neighbour_header(design, edge, neighbour, pins, units, width, height, tracks))
            table.write("order,name,direction,layer,x_um,y_um,offset_um,pitch_um\n")
            previous = None
            for order, pin in enumerate(pins):
                pitch = "" if previous is None else microns(pin["along"] - previous, units)
                table.write(f"{order},{pin['name']},{pin['direction']},{pin['layer']},{microns(pin['x'], units)},"
                            f"{microns(pin['y'], units)},{microns(pin['along'], units)},{pitch}\n")
                previous = pin["along"]
        taken.update(pin["name"] for pin in pins)
        print(f"wrote {path}: {len(pins)} pins")
    left = [pin["name"] for pin in rows if pin["name"] not in taken]
    if left:
        print(f"FAIL {len(left)} pins on no neighbour's edge: {left[:6]}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--expect", type=int, default=0, help="number of signal pins the block must have")
    parser.add_argument("--neighbours", metavar="FOLDER", help="also write one file for each neighbour into FOLDER")
    parser.add_argument("--design", default="falakro_agg", help="cell name of the block")
    args = parser.parse_args()

    units, width, height, tracks, pins = read_layout(args.def_file)
    print(f"{len(pins)} signal pins on a die of {width / units:.2f} x {height / units:.2f} um")
    if not pins or (args.expect and len(pins) != args.expect):
        print(f"FAIL expected {args.expect} signal pins, found {len(pins)}")
        return 1

    # Order each edge along its length, west to east and south to north
    for pin in pins:
        pin["edge"] = edge_of(pin, width, height)
        pin["along"] = pin["x"] if pin["edge"] in ("north", "south") else pin["y"]
    rows = sorted(pins, key=lambda pin: (pin["edge"], pin["along"], pin["name"]))

    with open(args.out, "w") as table:
        table.write(f"# Pin order of {args.design}, written by scripts/pin_order.py from the final DEF\n")
        table.write("edge,position,name,direction,layer,x_um,y_um\n")
        position = {}
        for pin in rows:
            edge = pin["edge"]
            position[edge] = position.get(edge, -1) + 1
            table.write(f"{edge},{position[edge]},{pin['name']},{pin['direction']},{pin['layer']},"
                        f"{microns(pin['x'], units)},{microns(pin['y'], units)}\n")
    for edge, count in sorted((e, n + 1) for e, n in position.items()):
        print(f"  {edge:6s} {count} pins")
    print(f"wrote {args.out}")

    if args.neighbours:
        return write_neighbours(args.design, args.neighbours, rows, units, width, height, tracks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
