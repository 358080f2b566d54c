#!/usr/bin/env python3
"""Clock skew report"""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

BANK = re.compile(r"^g_bank\[(\d+)\]")


def start_corner(args, corner):
    table = os.path.join(args.out, f"arrivals_{corner}.tsv")
    log = os.path.join(args.out, f"arrivals_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ)
    env.update({
        "SKEW_CORNER": corner,
        "SKEW_CLOCK": args.clock,
        "SKEW_DEF": args.layout,
        "SKEW_SDC": args.sdc,
        "SKEW_PARASITICS": args.parasitics,
        "SKEW_OUT": table,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_skew.tcl")
    command = shlex.split(args.timer) + [script]
    print(f"timing {corner}: {' '.join(command)}", flush=True)
    output = open(log, "w")
    return subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT), table, log


def finish_corner(corner, job):
    process, table, log = job
    returncode = process.wait()
    if returncode != 0:
        sys.exit(f"error: the timer exited with {returncode} at {corner}, see {log}")
    if not os.path.exists(table):
        sys.exit(f"error: no arrivals written at {corner}, see {log}")
    return read_arrivals(table, corner)


def read_arrivals(path, corner):
    if not os.path.isfile(path):
        sys.exit(f"error: no arrival table {path} at {corner}")
    sinks = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "cell", "early_ps", "late_ps"]:
            sys.exit(f"error: {path} has an unknown header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"error: {path}:{number} has {len(fields)} fields")
            pin, cell, early, late = fields
            try:
                early = float(early)
                late = float(late)
            except ValueError:
                sys.exit(f"error: {path}:{number} has no arrival at {pin} ({early}, {late}) at {corner}")
            if abs(early) > 1e6 or abs(late) > 1e6:
                sys.exit(f"error: {pin} is not reached by the clock at {corner}")
            sinks.append((pin.replace("\\", ""), cell, early, late))
    if not sinks:
        sys.exit(f"error: no sinks in {path}")
    return sinks


def judge(corner, sinks, args):
    middle = {pin: (early + late) / 2 for pin, _, early, late in sinks}
    macros = [pin for pin, cell, _, _ in sinks if cell == args.macro]
    if not macros:
        sys.exit(f"error: no {args.macro} clock pin among the sinks at {corner}")
    times = sorted(middle.values())
    skew = times[-1] - times[0]
    late_skew = max(s[3] for s in sinks) - min(s[3] for s in sinks)
    early_skew = max(s[2] for s in sinks) - min(s[2] for s in sinks)
    earliest = min(middle, key=middle.get)
    latest = max(middle, key=middle.get)
    lines = [
        f"corner {corner}",
        f"  sinks            {len(sinks)} ({len(macros)} {args.macro} clock pins)",
        f"  insertion (ps)   min {times[0]:.1f}  mean {statistics.mean(times):.1f}  max {times[-1]:.1f}",
        f"  skew (ps)        {skew:.1f} midway between early and late, limit {args.limit:.1f}",
        f"  skew, late only  {late_skew:.1f}",
        f"  skew, early only {early_skew:.1f}",
        f"  earliest         {middle[earliest]:.1f} {earliest}",
        f"  latest           {middle[latest]:.1f} {latest}",
    ]

    # Each SRAM clock pin against the spread of its own bank's flops
    banks = {}
    for pin, cell, _, _ in sinks:
        match = BANK.match(pin)
        if match and cell != args.macro:
            banks.setdefault(match.group(1), []).append(middle[pin])
    outside = 0
    for pin in sorted(macros):
        match = BANK.match(pin)
        if not match or match.group(1) not in banks:
            sys.exit(f"error: no flops of the bank of {pin} at {corner}")
        flops = banks[match.group(1)]
        arrival = middle[pin]
        if arrival > max(flops) + args.sram_late:
            verdict = f"FAIL late by {arrival - max(flops):.2f} ps"
        elif arrival > max(flops):
            verdict = f"late by {arrival - max(flops):.2f} ps, within {args.sram_late:.1f}"
        elif arrival < min(flops) - args.sram_early:
            verdict = f"FAIL early by {min(flops) - arrival:.2f} ps"
        elif arrival < min(flops):
            verdict = f"early by {min(flops) - arrival:.2f} ps, within {args.sram_early:.1f}"
        else:
            verdict = "inside"
        outside += verdict.startswith("FAIL")
        lines.append(f"  bank {match.group(1)} {pin.split('/')[-1]:5s} {arrival:6.1f} ps, its {len(flops)} flops "
                     f"{min(flops):.1f} to {max(flops):.1f} (mean {statistics.mean(flops):.1f}): {verdict}")
    return skew, outside, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout with its clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--macro", default="fakeregfile_128x64", help="macro whose clock pins are sinks too")
    parser.add_argument("--limit", type=float, default=80.0, help="largest skew in ps")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--parasitics", choices=["extract", "estimate"], default="extract")
    parser.add_argument("--timer", help="command that runs the Tcl script; the SRAM clock trims must use the same timer")
    parser.add_argument("--out", default="build/flow/reports/skew")
    parser.add_argument("--sram-early", type=float, default=1.0,
                        help="ps by which an SRAM clock pin may lead its bank's earliest register")
    parser.add_argument("--sram-late", type=float, default=0.0,
                        help="ps by which an SRAM clock pin may trail its bank's latest register")
    parser.add_argument("--arrivals", help="judge the arrival tables in this folder instead of running the timer")
    args = parser.parse_args()

    if not args.arrivals and not args.timer:
        sys.exit("error: give --timer, or --arrivals with saved tables")
    if not os.path.exists(args.layout):
        sys.exit(f"error: {args.layout} does not exist")
    args.layout = os.path.abspath(args.layout)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)

    # Time the corners side by side, each in a session of its own
    if args.arrivals:
        arrivals = {corner: read_arrivals(os.path.join(args.arrivals, f"arrivals_{corner}.tsv"), corner)
                    for corner in args.corners}
    else:
        jobs = {corner: start_corner(args, corner) for corner in args.corners}
        arrivals = {corner: finish_corner(corner, jobs[corner]) for corner in args.corners}
    misses = 0
    pins_outside = 0
    report = []
    for corner in args.corners:
        skew, outside, text = judge(corner, arrivals[corner], args)
        print(text, flush=True)
        report.append(text)
        if skew > args.limit:
            print(f"FAIL {args.clock} skew {skew:.1f} ps at {corner}, limit {args.limit:.1f} ps")
            misses += 1
        else:
            print(f"PASS {args.clock} skew {skew:.1f} ps at {corner}, limit {args.limit:.1f} ps")
        if outside:
            print(f"FAIL {outside} {args.macro} clock pins more than {args.sram_late:.1f} ps after their bank's "
                  f"flops, or more than {args.sram_early:.1f} ps ahead of them, at {corner}")
        else:
            print(f"PASS no {args.macro} clock pin more than {args.sram_late:.1f} ps after its bank's flops, "
                  f"or more than {args.sram_early:.1f} ps ahead of them, at {corner}")
        pins_outside += outside

    with open(os.path.join(args.out, "clock_skew.txt"), "w") as summary:
        summary.write("\n".join(report) + "\n")
    if misses or pins_outside:
        print(f"{misses} of {len(args.corners)} corners over the skew limit, "
              f"{pins_outside} {args.macro} clock pins off their bank's flops")
        return 1
    print(f"skew within {args.limit:.1f} ps and every {args.macro} clock pin within its bank's flops, "
          f"{args.sram_early:.1f} ps ahead and {args.sram_late:.1f} ps after them allowed, at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
