#!/usr/bin/env python3
"""Starting utilization of the floorplan"""

import argparse
import os
import sys

from check_floorplan import UTILIZATION_TOLERANCE, Check, Def, check_outline, read_lef_sizes, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    if not os.path.exists(args.floorplan):
        sys.exit(f"error: {args.floorplan} is missing")
    print(f"reading {args.floorplan}, tolerance {100 * UTILIZATION_TOLERANCE:.0f} point")

    # Measure with the floorplan check's own outline step
    check = Check()
    check_outline(check, Def(args.floorplan), read_settings(args.settings), read_lef_sizes())
    if check.failures:
        print("starting utilization check failed")
        sys.exit(1)
    print("starting utilization check passed")


if __name__ == "__main__":
    main()
