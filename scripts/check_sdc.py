#!/usr/bin/env python3
"""Hand-off constraints against the flow's own constraints, each in a fresh timer

Each hand-off SDC must hold only plain constraints, read no file outside the hand-off, and give the same worst setup
and hold slack, at each corner that the flow timed, as the flow's own constraints give on the same netlist and parasitics
in the same timer, one corner a session. The flow stage's own slack, timed with every corner in one session, is printed
beside them but not judged: such a session mixes the corners' clock latencies (it read a lane clock gate enable 3.6 ps
better at FF than one corner alone), and the open timer read an SRAM read path 5.4 ps better at SS than the layout tool
on the same parasitics (record "Release 1.3").
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "group_path", "set_sense", "set_data_check",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "all_inputs",
    "all_outputs", "all_clocks", "all_registers", "list",
}
FLOW_SLACK = re.compile(r"^(\w+)_(\w+)\s+(setup|hold)\s+worst slack (\S+)$", re.M)
TIMER_SLACK = re.compile(r"^worst (setup|hold) slack (\S+)", re.M)


def foreign_commands(path):
    """Commands of the file that are no plain constraints, such as source or a helper's procedure"""
    found = []
    continued = False
    for number, line in enumerate(open(path).read().splitlines(), start=1):
        bare = re.sub(r"\{[^{}]*\}", "{}", line.strip())
        if bare and not bare.startswith("#") and not continued and bare.split()[0] not in COMMANDS:
            found.append(f"line {number}: {bare.split()[0]}")
        if not bare.startswith("#"):
            found += [f"line {number}: [{word}" for word in re.findall(r"\[\s*([^\s\]]+)", bare) if word not in QUERIES]
        continued = bare.endswith("\\")
    return found


def time_scene(args, mode, corner, sdc, log, flow_constraints=False):
    env = dict(os.environ, CHECK_THREADS=str(args.threads), CHECK_CORNER=corner, CHECK_DESIGN="netlist",
               CHECK_NETLIST=os.path.abspath(os.path.join(args.folder, f"{args.design}.v")), CHECK_TOP=args.design,
               CHECK_SDC=os.path.abspath(sdc),
               CHECK_SPEF=os.path.abspath(os.path.join(args.folder, f"{args.design}_{corner}.spef")))
    if flow_constraints:
        # The flow's constraints time the built clock tree only when told that it is built
        env["CHECK_CLOCK_TREE_BUILT"] = "1"
    script = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "check_timing.tcl")
    command = shlex.split(args.timer) + [script]
    print(f"timing {mode} at {corner}: {' '.join(command)}", flush=True)
    with open(log, "w") as output:
        returncode = subprocess.call(command, env=env, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if returncode != 0 or "timing done" not in text:
        sys.exit(f"error: the timer exited with {returncode} on {mode} at {corner}, see {log}")
    reads = re.findall(r"^reads (.+)$", text, re.M)
    slacks = {check: value for check, value in TIMER_SLACK.findall(text)}
    return reads, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--design", default="falakro_agg")
    parser.add_argument("--reference", required=True, help="log of the flow stage that timed the final layout")
    parser.add_argument("--flow-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the flow's own constraints of a mode, timed as the reference")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of the folder's own")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--timer", default="openroad -no_splash -exit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    os.makedirs(args.work, exist_ok=True)
    overrides = dict(entry.split("=", 1) for entry in args.sdc)
    flow_sdcs = dict(entry.split("=", 1) for entry in args.flow_sdc)

    # Take the flow's last slack of each scene
    if not os.path.exists(args.reference):
        sys.exit(f"error: {args.reference} does not exist")
    flow = {}
    for mode, corner, check, value in FLOW_SLACK.findall(open(args.reference).read()):
        flow[(mode, corner, check)] = float(value)
    scenes = sorted({(mode, corner) for mode, corner, _ in flow})
    if not scenes:
        sys.exit(f"error: no scene slack in {args.reference}")
    print(f"flow slack from {args.reference}: {len(scenes)} scenes", flush=True)

    failures = 0
    modes = sorted({mode for mode, _ in scenes})
    for mode in modes:
        if mode not in flow_sdcs or not os.path.exists(flow_sdcs[mode]):
            print(f"FAIL {mode}: no flow constraints given for it")
            failures += 1
            continue
        sdc = overrides.get(mode, os.path.join(args.folder, f"{args.design}_{mode}.sdc"))
        if not os.path.exists(sdc):
            print(f"FAIL {mode}: {sdc} does not exist")
            failures += 1
            continue
        foreign = foreign_commands(sdc)
        print(f"{'ok  ' if not foreign else 'FAIL'} {mode}: {sdc} holds {'only plain constraints' if not foreign else f'{len(foreign)} other commands, {foreign[:4]}'}")
        failures += bool(foreign)

        for scene_mode, corner in scenes:
            if scene_mode != mode:
                continue
            reads, slacks = time_scene(args, mode, corner, sdc, os.path.join(args.work, f"{mode}_{corner}.log"))
            _, flow_slacks = time_scene(args, mode, corner, flow_sdcs[mode],
                                        os.path.join(args.work, f"{mode}_{corner}_flow.log"), flow_constraints=True)
            outside = sorted({path for path in reads if not os.path.realpath(path).startswith(folder + os.sep)})
            if reads:
                good = not outside
                print(f"{'ok  ' if good else 'FAIL'} {mode} at {corner}: reads {len(set(reads))} files, "
                      f"{len(outside)} outside {args.folder} {outside[:4]}")
            else:
                # The layout tool reads an SDC natively, past the Tcl commands that the script traces; a file of
                # plain constraints alone, as judged above, has no command that could read another file
                good = not foreign
                print(f"{'ok  ' if good else 'FAIL'} {mode} at {corner}: the timer read the file natively, and it "
                      f"holds {'no command that reads another file' if good else 'other commands'}")
            failures += not good
            for check in ("setup", "hold"):
                value = slacks.get(check)
                reference = flow_slacks.get(check)
                if value in (None, "none") or reference in (None, "none"):
                    print(f"FAIL {mode} at {corner}: no worst {check} slack from the timer")
                    failures += 1
                    continue
                difference = float(value) - float(reference)
                good = abs(difference) <= args.tolerance
                failures += not good
                print(f"{'ok  ' if good else 'FAIL'} {mode} at {corner}: {check} {float(value):8.2f} ps, flow's "
                      f"constraints {float(reference):8.2f} ps, difference {difference:+.2f} ps "
                      f"(flow stage, all corners in one session: {flow[(mode, corner, check)]:.2f} ps)")

    print(f"constraint check: {failures} failed, tolerance {args.tolerance:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
