#!/usr/bin/env python3
"""Model check tables of several hand-offs, one line a design, corner and point"""

import argparse
import csv
import os
import sys

GROUPS = ("row inputs", "drain_tready", "APB inputs", "row_ready", "drain outputs", "APB outputs", "scan_en",
          "test_mode", "scan_in", "scan_out", "resets")
CORNERS = ("slow", "typical", "fast")
MODES = {"func": "liberty_{corner}", "shift": "liberty_shift_{corner}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoffs", nargs="+", help="hand-off folders whose model check has run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the file's first line")
    args = parser.parse_args()

    lines = []
    for folder in args.handoffs:
        for mode, corner in ((mode, corner) for mode in MODES for corner in CORNERS):
            table = os.path.join(folder, "work", MODES[mode].format(corner=corner), "points.tsv")
            if not os.path.exists(table):
                sys.exit(f"error: {table} is missing")
            largest = {}
            conditions = {}
            with open(table) as rows:
                for row in csv.DictReader(rows, delimiter="\t"):
                    key = (row["design"], mode, corner, row["point"])
                    conditions[key] = row["conditions"]
                    low, high = float(row["lowest_ps"]), float(row["highest_ps"])
                    largest[key + (row["group"], row["check"])] = low if abs(low) > abs(high) else high
            if not conditions:
                sys.exit(f"error: {table} has no rows")
            for key in conditions:
                values = [largest.get(key + (group, check)) for group in GROUPS for check in ("setup", "hold")]
                lines.append(list(key) + [conditions[key]] +
                             ["" if value is None else f"{value:+.2f}" for value in values])

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/model_points.py from the model checks of the run {args.run}: the model's "
                  "slack minus the flat netlist's, the value of largest size in each port group, in ps; a group that the "
                  "mode holds constant is untimed in both and left empty\n")
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["design", "mode", "corner", "point", "conditions"] +
                        [f"{group} {check}" for group in GROUPS for check in ("setup", "hold")])
        writer.writerows(lines)
    print(f"wrote {len(lines)} points of {len(args.handoffs)} hand-offs to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
