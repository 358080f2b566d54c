#!/usr/bin/env python3
"""Abstract pins and pin order against a released reference"""

import argparse
import os
import sys

from check_pins import Result
from pin_reference import COLUMNS, GENERATOR, lef_pins, lef_pins_name


def read_reference(path):
    """Lines of a reference file below its header line, which must name the generator"""
    if not os.path.exists(path):
        return None, None
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith(f"# Written by {GENERATOR} "):
        sys.exit(f"error: {path} does not begin with the header line of {GENERATOR}")
    return lines[0], lines[1:]


def by_pin(rows):
    pins = {}
    for name, direction, use, *shape in rows:
        pin = pins.setdefault(name, {"kind": set(), "shapes": []})
        pin["kind"].add((direction, use))
        pin["shapes"].append(tuple(shape))
    return pins


def shapes_text(shapes):
    return "; ".join(f"{layer} ({', '.join(corners)})" for layer, *corners in sorted(shapes))


def check_lef(result, reference_path, lef):
    header, lines = read_reference(reference_path)
    if lines is None:
        result.check(False, f"{reference_path} does not exist")
        return
    print(f"     {os.path.basename(reference_path)}: {header[2:]}")
    if not lines or lines[0].split("\t") != list(COLUMNS):
        sys.exit(f"error: {reference_path} has no column line {' '.join(COLUMNS)}")
    table = [tuple(line.split("\t")) for line in lines[1:]]
    broken = [row for row in table if len(row) != len(COLUMNS)]
    if broken:
        sys.exit(f"error: {reference_path} has {len(broken)} unreadable rows, such as {broken[0]}")
    released, ours = by_pin(table), by_pin(lef_pins(lef))

    # Names
    missing = sorted(set(released) - set(ours))
    extra = sorted(set(ours) - set(released))
    result.check(not missing and not extra, f"{len(ours)} pins in {lef}, {len(released)} in the reference; "
                 f"missing {missing[:4]}, extra {extra[:4]}")

    # Direction and use, then layers and shapes
    both = sorted(set(released) & set(ours))
    kind = [f"{name} ({'/'.join(map(' '.join, ours[name]['kind']))} against "
            f"{'/'.join(map(' '.join, released[name]['kind']))})"
            for name in both if ours[name]["kind"] != released[name]["kind"]]
    result.check(both and not kind, f"{len(both) - len(kind)} pins with the reference's direction and use; "
                 f"{len(kind)} differ {kind[:3]}")
    shapes = [f"{name} ({shapes_text(ours[name]['shapes'])} against {shapes_text(released[name]['shapes'])})"
              for name in both if sorted(ours[name]["shapes"]) != sorted(released[name]["shapes"])]
    count = sum(len(released[name]["shapes"]) for name in both)
    result.check(both and not shapes, f"{len(both) - len(shapes)} pins with the reference's layers and shapes "
                 f"({count} shapes); {len(shapes)} differ {shapes[:3]}")


def check_pin_order(result, reference, path):
    reference_path = os.path.join(reference, os.path.basename(path))
    header, released = read_reference(reference_path)
    if released is None:
        result.check(False, f"{path}: no reference {reference_path}")
        return
    print(f"     {os.path.basename(reference_path)}: {header[2:]}")
    if not os.path.exists(path):
        result.check(False, f"{path} does not exist")
        return
    ours = open(path).read().splitlines()

    # Compare line by line, the comments apart from the table rows
    comments = [number for number, line in enumerate(released) if line.startswith("#")]
    differ = [number for number in range(max(len(ours), len(released)))
              if number >= len(ours) or number >= len(released) or ours[number] != released[number]]
    text = [f"line {number + 1}: {ours[number] if number < len(ours) else 'missing'!r} against "
            f"{released[number] if number < len(released) else 'missing'!r}" for number in differ]
    in_header = [line for number, line in zip(differ, text) if number in comments]
    in_table = [line for number, line in zip(differ, text) if number not in comments]
    rows = len(released) - len(comments) - 1
    result.check(not differ, f"{path}: {rows} pins in the reference; {len(in_table)} table lines and "
                 f"{len(in_header)} header lines differ {(in_table + in_header)[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder of the released reference")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--design", default="falakro_agg", help="cell name of the views")
    parser.add_argument("--pin-order", nargs="+", required=True, help="pin-order files, one for each neighbour")
    args = parser.parse_args()

    for path in [args.reference, args.lef] + args.pin_order:
        if not os.path.exists(path):
            sys.exit(f"error: {path} does not exist")
    result = Result()
    check_lef(result, os.path.join(args.reference, lef_pins_name(args.design)), args.lef)

    # Every reference pin-order file must have its counterpart
    given = {os.path.basename(path) for path in args.pin_order}
    unmatched = sorted(name for name in os.listdir(args.reference) if name.endswith(".csv") and name not in given)
    result.check(not unmatched, f"every reference pin-order file checked; {len(unmatched)} left {unmatched}")
    for path in args.pin_order:
        check_pin_order(result, args.reference, path)

    print(f"release pin check: {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
