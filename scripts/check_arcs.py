#!/usr/bin/env python3
"""Timing arcs of named output pins in hand-off timing models"""

import argparse
import os
import re
import sys


def pin_block(text, name):
    """Body of the Liberty pin group of one pin, found by its name, braces balanced"""
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    if depth:
        sys.exit(f"error: the group of pin {name} is not closed")
    return text[match.end():position - 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="timing models")
    parser.add_argument("--pins", nargs="+", required=True, help="output pins that must have a clock arc")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    failed = 0
    for lib in args.libs:
        if not os.path.exists(lib):
            sys.exit(f"error: {lib} is missing")
        text = open(lib).read()
        print(f"reading {lib}")
        for name in args.pins:
            block = pin_block(text, name)
            if block is None:
                print(f"  FAIL {name}: no pin group")
                failed += 1
                continue
            arcs = re.findall(r'timing\s*\(\s*\)\s*\{[^{}]*?related_pin\s*:\s*"([^"]+)"\s*;[^{}]*?timing_type\s*:\s*(\w+)',
                              block, re.S)
            clocked = [kind for pin, kind in arcs if pin == args.clock and kind in ("rising_edge", "falling_edge")]
            constant = re.search(r"same_signal|function\s*:", block)
            if clocked:
                print(f"  ok   {name}: {len(clocked)} arcs from {args.clock} ({', '.join(sorted(set(clocked)))})")
            else:
                print(f"  FAIL {name}: no arc from {args.clock}" + (", the pin is modelled as a constant" if constant else ""))
                failed += 1
    if failed:
        print(f"arc check failed: {failed} pins without a clock arc")
        return 1
    print(f"arc check passed: {len(args.pins)} pins in {len(args.libs)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
