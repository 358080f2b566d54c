#!/usr/bin/env python3
"""Pin reference of a released hand-off"""

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal

NEIGHBOURS = ("column_scan", "result_merger", "west")
COLUMNS = ("pin", "direction", "use", "layer", "x0_um", "y0_um", "x1_um", "y1_um")
GENERATOR = "scripts/pin_reference.py"


def number(text):
    try:
        return format(Decimal(text).normalize(), "f")
    except ArithmeticError:
        sys.exit(f"error: {text} is no number")


def lef_pins(path):
    """Every pin shape of the abstract, as rows of name, direction, use, layer and rectangle in um"""
    words = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    rows = []
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        if words[position] != "PIN":
            position += 1
            continue
        name = words[position + 1]
        position += 2
        direction = use = layer = None
        shapes = []
        while True:
            word = words[position]
            if word == "END" and words[position + 1] == name:
                position += 2
                break
            if word in ("PORT", "END"):
                position += 1
            elif word == "DIRECTION":
                direction = statement()[1]
            elif word == "USE":
                use = statement()[1]
            elif word == "LAYER":
                layer = statement()[1]
            elif word == "RECT" and layer:
                corners = statement()[1:]
                if len(corners) != 4:
                    sys.exit(f"error: pin {name} in {path} has a rectangle of {len(corners)} numbers")
                shapes.append((layer, *map(number, corners)))
            else:
                sys.exit(f"error: pin {name} in {path} holds {' '.join(statement())}, which this script does not read")
        if not direction or not use or not shapes:
            sys.exit(f"error: pin {name} in {path} lacks a direction, a use or a shape")
        shapes.sort(key=lambda shape: (shape[0], *map(Decimal, shape[1:])))
        rows += [(name, direction, use, *shape) for shape in shapes]
    if not rows:
        sys.exit(f"error: no pins in {path}")
    return sorted(rows, key=lambda row: row[0])


def lef_pins_name(design):
    return f"{design}_lef_pins.tsv"


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.exists(path):
        sys.exit(f"error: {path} does not exist")
    text = open(path).read()
    commit = re.search(r"^hand-off commit: ([0-9a-f]+)", text, re.M)
    digests = {name: digest for _, digest, name in re.findall(r"^(\d+)  ([0-9a-f]{64})  (\S+)$", text, re.M)}
    if not commit or not digests:
        sys.exit(f"error: no hand-off commit or no file list in {path}")
    return commit[1], digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder of the release, with its manifest")
    parser.add_argument("--run", required=True, help="name of the release run, such as release-1.0")
    parser.add_argument("--design", default="falakro_agg", help="cell name of the released views")
    parser.add_argument("--out", required=True, help="folder of the reference")
    args = parser.parse_args()

    commit, digests = read_manifest(args.folder)
    os.makedirs(args.out, exist_ok=True)

    # Check each source file against the release manifest
    sources = [f"{args.design}.lef"] + [f"{args.design}_pins_{neighbour}.csv" for neighbour in NEIGHBOURS]
    for name in sources:
        path = os.path.join(args.folder, name)
        if not os.path.exists(path) or digests.get(name) != sha256(path):
            sys.exit(f"error: {path} is missing or differs from the manifest of run {args.run}")
        print(f"{name}: sha256 {digests[name][:12]} as in the manifest")

    def header(name):
        return (f"# Written by {GENERATOR} from {name} of run {args.run} (hand-off commit {commit[:12]}, "
                f"sha256 {digests[name][:12]})\n")

    # Pins of the abstract
    rows = lef_pins(os.path.join(args.folder, sources[0]))
    path = os.path.join(args.out, lef_pins_name(args.design))
    with open(path, "w") as table:
        table.write(header(sources[0]))
        table.write("\t".join(COLUMNS) + "\n")
        table.writelines("\t".join(row) + "\n" for row in rows)
    print(f"wrote {path}: {len({row[0] for row in rows})} pins, {len(rows)} shapes")

    # Pin-order files, as they were handed off
    for name in sources[1:]:
        path = os.path.join(args.out, name)
        with open(path, "w") as table:
            table.write(header(name))
            table.write(open(os.path.join(args.folder, name)).read())
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
