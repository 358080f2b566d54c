#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist"""

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import read_settings

# Taps, end caps, fillers and decaps carry no logic and are left out of the count
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        sys.exit(f"error: {args.netlist} is missing")
    settings = read_settings(args.settings)
    limit = float(settings["slvt_share_limit"])
    spare_prefix = settings["spare_prefix"] + "_"

    # Count instances by threshold flavor
    print(f"reading {args.netlist}")
    flavors = Counter()
    left_out = Counter()
    spares = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\S+)\s*\(", line)
            if not match:
                continue
            if match.group(1).startswith(PHYSICAL_ONLY):
                left_out[match.group(1)] += 1
            elif match.group(3).lstrip("\\").startswith(spare_prefix):
                spares[match.group(2)] += 1
            else:
                flavors[match.group(2)] += 1

    cells = sum(flavors.values())
    if cells == 0:
        sys.exit(f"error: no standard cells found in {args.netlist}")
    share = flavors["SL"] / cells
    print(f"  LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} cells")
    print(f"  left out: {sum(left_out.values())} taps, end caps, fillers and decaps")
    every = cells + sum(spares.values())
    print(f"  spare cells, counted apart: {sum(spares.values())} (SLVT {spares['SL']}); with them SLVT is "
          f"{100 * (flavors['SL'] + spares['SL']) / every:.2f}% of {every}")
    print(f"SLVT {flavors['SL']} of {cells} design cells, {100 * share:.2f}% (limit {100 * limit:.0f}%)")
    if share > limit:
        print("SLVT share check failed")
        sys.exit(1)
    print("SLVT share check passed")


if __name__ == "__main__":
    main()
