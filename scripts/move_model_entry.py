#!/usr/bin/env python3
"""Timing model with one check table entry moved, as a bad input for the model check"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", default="setup_rising", help="timing type of the table")
    parser.add_argument("--by", type=float, required=True, help="ps added to the entry")
    args = parser.parse_args()

    text = open(args.model).read()
    start = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        sys.exit(f"error: no pin {args.pin} in {args.model}")
    arc = re.compile(r'timing\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*' + args.check + r'\s*;')
    found = arc.search(text, start.end())
    following = re.search(r'^\s*pin\s*\(', text[start.end():], re.M)
    if not found or (following and found.start() > start.end() + following.start()):
        sys.exit(f"error: {args.pin} has no {args.check} arc")

    # Take the rise and fall tables of the arc, and move the last entry of the one with the larger value there, so
    # that the moved entry is the one that the worse edge reads at the last clock and data transitions
    tables = []
    position = found.end()
    for kind in ("rise_constraint", "fall_constraint"):
        table = re.compile(kind + r'\s*\(\w+\)\s*\{\s*values\s*\((.*?)\)\s*;', re.S).search(text, position)
        if not table:
            sys.exit(f"error: the {args.check} arc of {args.pin} has no {kind} table")
        body = table[1]
        quote = body.rindex('"')
        comma = body.rindex(",", 0, quote)
        tables.append((float(body[comma + 1:quote]), kind, table.start(1) + comma + 1, table.start(1) + quote))
    value, kind, begin, end = max(tables, key=lambda item: item[0])
    moved = f"{value + args.by:.2f}"
    text = text[:begin] + moved + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"moved the last entry of the {kind} table of {args.pin} {args.check} from {value:g} to {moved} ps; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
