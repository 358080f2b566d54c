#!/usr/bin/env python3
"""Abstract and pin order against the final layout"""

import argparse
import csv
import re
import sys

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"

# The neighbour that each pin faces, by name
EDGES = [("north", ("row_",)), ("south", ("drain_",))]
OTHER_EDGE = "west"

DEF_PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?)\+ DIRECTION (\w+)(.*)$", re.S)
DEF_SHAPE = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DEF_PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+) ;", re.M)


class Result:
    def __init__(self):
        self.failed = 0

    def check(self, good, text):
        print(f"{'ok  ' if good else 'FAIL'} {text}", flush=True)
        self.failed += not good


def expected_edge(name):
    for edge, prefixes in EDGES:
        if name.startswith(prefixes):
            return edge
    return OTHER_EDGE


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = tuple(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    tracks = {(layer, axis): (int(start), int(step)) for axis, start, step, layer in TRACKS.findall(text)}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    signals, supplies = {}, {}
    for entry in section.split(";")[1:]:
        if not entry.strip():
            continue
        match = DEF_PIN.match(entry)
        place = DEF_PLACE.search(entry)
        shapes = DEF_SHAPE.findall(entry)
        if not match or not place or not shapes:
            sys.exit(f"error: unparsed pin in {path}: {entry.strip()[:80]}")
        name, _, _, direction, _ = match.groups()
        x, y, orient = int(place[1]), int(place[2]), place[3]
        if orient != "N":
            sys.exit(f"error: pin {name} in orientation {orient}")
        rects = sorted((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in shapes)
        if "+ SPECIAL" in entry:
            supplies[name] = rects
        else:
            if len(rects) != 1:
                sys.exit(f"error: signal pin {name} has {len(rects)} shapes")
            signals[name] = (direction.upper(), rects[0])
    return units, die, tracks, signals, supplies


def read_lef(path, units):
    words = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    macro = {"pins": {}, "obs": {}}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    def dbu(value):
        return round(float(value) * units)

    while position < len(words):
        word = words[position]
        if word == "MACRO":
            macro["name"] = words[position + 1]
            position += 2
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and "name" in macro:
            macro[word] = statement()[1:]
        elif word == "PIN":
            name = words[position + 1]
            position += 2
            pin = {"rects": []}
            layer = None
            while words[position:position + 2] != ["END", name]:
                if words[position] in ("DIRECTION", "USE"):
                    key = words[position]
                    pin[key] = statement()[1]
                elif words[position] == "LAYER":
                    layer = statement()[1]
                elif words[position] == "RECT":
                    pin["rects"].append((layer, *map(dbu, statement()[1:5])))
                elif words[position] in ("PORT", "END"):
                    position += 1
                else:
                    statement()
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            layer = None
            while words[position] != "END":
                if words[position] == "LAYER":
                    layer = statement()[1]
                elif words[position] == "RECT":
                    macro["obs"].setdefault(layer, []).append(tuple(map(dbu, statement()[1:5])))
                else:
                    statement()
            position += 1
        else:
            position += 1
    return macro


def edge_of(rect, die):
    _, x0, y0, x1, y1 = rect
    sides = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(sides, key=sides.get)
    return edge if sides[edge] == 0 else None


def check_lef(result, design, macro, units, die, tracks, signals, supplies):
    size = (die[2] - die[0], die[3] - die[1])
    lef_size = tuple(round(float(value) * units) for value in macro.get("SIZE", ["0", "BY", "0"])[::2])
    result.check(macro.get("name") == design and macro.get("CLASS") == ["BLOCK"],
                 f"macro {macro.get('name')}, class {' '.join(macro.get('CLASS', []))}")
    result.check(lef_size == size, f"size {lef_size[0] / units} by {lef_size[1] / units} um, die "
                 f"{size[0] / units} by {size[1] / units} um")
    result.check(macro.get("ORIGIN", ["0", "0"]) in (["0", "0"], ["0.0", "0.0"]),
                 f"origin {' '.join(macro.get('ORIGIN', ['0', '0']))}")

    # Signal pins, shape by shape
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin.get("USE", "SIGNAL") == "SIGNAL"}
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    result.check(not missing and not extra, f"{len(lef_signals)} signal pins in the abstract, {len(signals)} in the "
                 f"layout; missing {missing[:4]}, extra {extra[:4]}")
    wrong = []
    both = sorted(set(signals) & set(lef_signals))
    for name in both:
        direction, rect = signals[name]
        pin = lef_signals[name]
        if pin.get("DIRECTION") != direction or pin["rects"] != [rect]:
            wrong.append(f"{name} ({pin.get('DIRECTION')} {pin['rects']} against {direction} {rect})")
    result.check(both and not wrong, f"{len(both) - len(wrong)} signal pins with the layout's direction, layer and shape; "
                 f"{len(wrong)} differ {wrong[:3]}")

    # Edges and tracks
    off_edge = [name for name, (_, rect) in signals.items() if edge_of(rect, die) != expected_edge(name)]
    result.check(not off_edge, f"row pins on the north edge, drain pins on the south edge, the rest on the west "
                 f"edge; {len(off_edge)} elsewhere {sorted(off_edge)[:4]}")
    off_track = []
    for name, (_, rect) in signals.items():
        layer, x0, y0, x1, y1 = rect
        axis, centre = ("X", (x0 + x1) // 2) if edge_of(rect, die) in ("north", "south") else ("Y", (y0 + y1) // 2)
        start, step = tracks.get((layer, axis), (0, 0))
        if not step or (centre - start) % step:
            off_track.append(name)
    result.check(not off_track, f"{len(signals) - len(off_track)} signal pins centred on a track of their layer; "
                 f"{len(off_track)} off {sorted(off_track)[:4]}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name, {"rects": []})
        layers = sorted({rect[0] for rect in pin["rects"]})
        result.check(pin.get("USE") == use and layers == [SUPPLY_LAYER] and sorted(pin["rects"]) == supplies.get(name),
                     f"{name} pin, use {pin.get('USE')}, {len(pin['rects'])} shapes on {layers}, "
                     f"{len(supplies.get(name, []))} in the layout")

    # Blockages
    whole = (die[0], die[1], die[2], die[3])
    for layer in SIGNAL_LAYERS:
        result.check(whole in macro["obs"].get(layer, []), f"{layer} blocked over the whole block")
    result.check(SUPPLY_LAYER not in macro["obs"], f"{SUPPLY_LAYER} free of blockages, for the chip's grid")
    others = sorted(set(macro["obs"]) - set(SIGNAL_LAYERS))
    print(f"     also blocked: {', '.join(others) if others else 'nothing'}")


def check_pin_order(result, paths, units, die, signals):
    seen = {}
    for path in paths:
        with open(path) as table:
            lines = table.read().splitlines()
        header = [line for line in lines if line.startswith("#")]
        match = re.search(r"pins on the (\w+) edge", header[0] if header else "")
        if not match:
            result.check(False, f"{path}: no edge named on its first line")
            continue
        edge = match[1]
        rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
        problems = []
        previous = None
        for number, row in enumerate(rows):
            name = row.get("name")
            if name not in signals:
                problems.append(f"{name} is no signal pin of the layout")
                continue
            seen.setdefault(name, []).append(path)
            _, rect = signals[name]
            layer, x0, y0, x1, y1 = rect
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            try:
                x, y, offset = (round(float(row[key]) * units) for key in ("x_um", "y_um", "offset_um"))
                pitch = round(float(row["pitch_um"]) * units) if row["pitch_um"] else None
                order = int(row["order"])
            except (KeyError, TypeError, ValueError):
                problems.append(f"row {number} is unreadable: {row}")
                continue
            along = x if edge in ("north", "south") else y
            if (x, y) != centre or row["layer"] != layer:
                problems.append(f"{name} at ({x}, {y}) on {row['layer']}, in the layout ({centre[0]:g}, "
                                f"{centre[1]:g}) on {layer}")
            if edge_of(rect, die) != edge or expected_edge(name) != edge:
                problems.append(f"{name} is listed on the {edge} edge, in the layout on {edge_of(rect, die)}")
            if order != number or offset != along:
                problems.append(f"{name}: order {order} at offset {offset}, expected {number} at {along}")
            if previous is not None and (offset <= previous or pitch != offset - previous):
                problems.append(f"{name}: pitch {pitch} after an offset of {previous}, at {offset}")
            if previous is None and pitch is not None:
                problems.append(f"{name}: a pitch on the first pin")
            previous = offset
        expected = sum(1 for name in signals if expected_edge(name) == edge)
        result.check(not problems and len(rows) == expected,
                     f"{path}: {len(rows)} pins on the {edge} edge, {expected} in the layout; "
                     f"{len(problems)} wrong {problems[:3]}")
    twice = sorted(name for name, files in seen.items() if len(files) > 1)
    unlisted = sorted(set(signals) - set(seen))
    result.check(not twice and not unlisted, f"every signal pin in exactly one pin-order file; {len(unlisted)} in "
                 f"none {unlisted[:4]}, {len(twice)} in several {twice[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--pin-order", nargs="+", required=True, help="pin-order files, one for each neighbour")
    parser.add_argument("--design", default="falakro_agg", help="cell name of the block")
    args = parser.parse_args()

    units, die, tracks, signals, supplies = read_def(args.def_file)
    print(f"layout: {len(signals)} signal pins, supply pins {sorted(supplies)}", flush=True)
    result = Result()
    check_lef(result, args.design, read_lef(args.lef, units), units, die, tracks, signals, supplies)
    check_pin_order(result, args.pin_order, units, die, signals)
    print(f"pin check: {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
