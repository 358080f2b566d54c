#!/usr/bin/env python3
"""Timing paths grouped by start and end unit, or by end unit alone"""

import argparse
import csv
import sys
from collections import defaultdict

from units import unit_of

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="table of the placed timing report")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack under this, in ps")
    parser.add_argument("--by-end", action="store_true", help="group by the unit of the endpoint alone")
    args = parser.parse_args()

    groups = defaultdict(list)
    rows = 0
    with open(args.paths) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            start = "any" if args.by_end else unit_of(row["startpoint"])
            end = unit_of(row["endpoint"])
            groups[(start, end, row["clock"])].append((float(row["slack_ps"]), row["startpoint"], row["endpoint"]))
            rows += 1
    if rows == 0:
        sys.exit(f"error: no paths in {args.paths}")

    print(f"{rows} endpoints read from {args.paths}")
    print(f"{'start unit':<16} {'end unit':<16} {'clock':<9} {'ends':>5} {'under':>5} {'worst':>8}  worst path")
    for key, paths in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        worst = min(paths)
        under = sum(1 for p in paths if p[0] < args.below)
        start, end, clock = key
        print(f"{start:<16} {end:<16} {clock:<9} {len(paths):>5} {under:>5} {worst[0]:>8.1f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
