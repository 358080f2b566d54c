#!/usr/bin/env python3
"""Formal proof runs"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

TOOLS = ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "yosys-witness")

# sby lines worth showing while a task runs; the rest stays in the task's log
SHOWN = re.compile(r"\] (\w+): starting process|Status returned|summary: (?!Elapsed process)|DONE|"
                   r"ERROR|Reached TIMEOUT|Assert failed")

STATUS_LINE = re.compile(r"^(PASS|FAIL|UNKNOWN|TIMEOUT|ERROR|CANCELLED) (\d+) (\d+)$")
FAILED_ASSERTION = re.compile(r"summary:\s+failed assertion (\S+) at \S+ step (\d+)")
TRACE_LINE = re.compile(r"summary: counterexample trace: (\S+)")

# Assertions of each harness, by the top module of its failing path
HARNESSES = {
    "fairness": ("fairness_check.", ("no_second_grant", "granted_only_asked")),
    "lane": ("lane_proof.u_check.", ("one_bank", "none_in_reset", "head_kept", "head_sent")),
}


class Task:
    def __init__(self, name, workdir, log):
        self.name = name
        self.workdir = workdir
        self.log = log
        self.start = time.monotonic()
        self.seconds = None
        self.process = None
        self.output = None


def start_task(name, sby_file, out):
    workdir = os.path.join(out, name)
    log = os.path.join(out, name + ".log")
    task = Task(name, workdir, log)

    # Drop the table of an earlier counterexample, which this run may not replace
    table = os.path.join(out, name + "_trace.txt")
    if os.path.exists(table):
        os.remove(table)

    task.output = open(log, "w")
    task.process = subprocess.Popen(["sby", "-f", "-j", "1", "-d", workdir, sby_file, name],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    start_new_session=True)
    os.set_blocking(task.process.stdout.fileno(), False)
    print(f"{name}: started in {workdir}", flush=True)
    return task


def show_output(task):
    while True:
        line = task.process.stdout.readline()
        if not line:
            return
        task.output.write(line)
        match = SHOWN.search(line)
        if match:
            text = f"{match.group(1)} started" if match.group(1) else line.split("] ", 1)[-1].strip()
            print(f"{task.name}: {text}", flush=True)


def wait_all(tasks, limit):
    last_note = time.monotonic()
    running = list(tasks)
    while running:
        time.sleep(0.2)
        for task in list(running):
            show_output(task)
            if task.process.poll() is not None:
                show_output(task)
                task.seconds = time.monotonic() - task.start
                task.output.close()
                running.remove(task)
            elif time.monotonic() - task.start > limit:
                os.killpg(task.process.pid, signal.SIGKILL)
                task.process.wait()
                task.seconds = time.monotonic() - task.start
                task.output.close()
                running.remove(task)
                print(f"{task.name}: killed after {limit} s", flush=True)
        if running and time.monotonic() - last_note >= 30:
            last_note = time.monotonic()
            for task in running:
                print(f"{task.name}: still running, {time.monotonic() - task.start:.0f} s", flush=True)


def read_status(task):
    path = os.path.join(task.workdir, "status")
    if not os.path.isfile(path):
        return None, f"no status file {path}, sby exit {task.process.returncode}"
    with open(path) as status_file:
        text = status_file.read().strip()
    match = STATUS_LINE.match(text)
    if not match:
        return None, f"unparsed status {text!r}"
    return match.group(1), text


def proved(task):
    status, text = read_status(task)
    with open(task.log) as log_file:
        log = log_file.read()
    if status is None:
        return False, text
    if status != "PASS":
        return False, f"not proved, sby status {text!r}"
    if task.process.returncode != 0:
        return False, f"sby exit {task.process.returncode} with status PASS"
    if "engine_0 (abc pdr) returned PASS" not in log or "DONE (PASS, rc=0)" not in log:
        return False, "no PASS from abc pdr in the log"
    return True, "PASS, proved by abc pdr"


def numbers_of(mask):
    return " ".join(str(bit) for bit in range(mask.bit_length()) if mask >> bit & 1) or "-"


# Values at each step of an sby trace, by name below the harness
def read_trace_steps(path, wanted):
    names = {}
    scopes = []
    steps = []
    current = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2].replace("<", "[").replace(">", "]"))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]])
                if name in wanted:
                    names[words[3]] = name
            elif words[0].startswith("#"):
                # smtbmc stamps each step at ten times its number
                if int(words[0][1:]) % 10 == 0:
                    current = dict(steps[-1]) if steps else {}
                    steps.append(current)
            elif current is not None and len(words) == 2 and words[1] in names:
                current[names[words[1]]] = int(words[0].lstrip("b"), 2)
            elif current is not None and words[0][0] in "01" and words[0][1:] in names:
                current[names[words[0][1:]]] = int(words[0][0])
    return steps


def trace_steps(task, wanted, count):
    with open(task.log) as log_file:
        trace = TRACE_LINE.search(log_file.read())
    if not trace or not os.path.isfile(trace.group(1)):
        return None, "no counterexample trace"
    # smtbmc adds the state after the failing step, which the tables leave out
    steps = read_trace_steps(trace.group(1), wanted)[:count]
    if len(steps) != count or any(set(values) != wanted for values in steps):
        return None, f"trace {trace.group(1)} gives {len(steps)} of {count} steps, or lacks a signal"
    return steps, trace.group(1)


def second_grant(task, path, step, lanes, banks):
    bank, lane = (int(re.search(rf"{scope}\[(\d+)\]", path).group(1)) for scope in ("g_bank", "g_lane"))
    prefix = f"u_xbar.g_bank[{bank}]."
    wanted = {"reset", prefix + "requests", prefix + "granted", prefix + "priority_q"}
    steps, note = trace_steps(task, wanted, step + 1)
    if steps is None:
        return None, note

    # Check the failure again from the trace, as the harness states it
    rows = [f"bank {bank}, lane {lane} waiting, failed at step {step}",
            f"{'step':>4}  {'reset':>5}  {'requesting':<16}  {'granted':>7}  priority_q"]
    served = 0
    seen = False
    for number, values in enumerate(steps):
        requests = values[prefix + "requests"]
        granted = values[prefix + "granted"]
        waiting = not values["reset"] and requests >> lane & 1 and not granted >> lane & 1
        others = granted & ~(1 << lane)
        if waiting and others & served and number == step:
            seen = True
        rows.append(f"{number:>4}  {values['reset']:>5}  {numbers_of(requests):<16}  {numbers_of(granted):>7}  "
                    f"{values[prefix + 'priority_q']:0{lanes}b}")
        served = served | others if waiting else 0
    if not seen:
        return None, f"the trace does not show lane {lane} passed twice at bank {bank} in step {step}"
    return rows, note


def grant_unasked(task, path, step, lanes, banks):
    wanted = {"reset", "request", "grant"}
    steps, note = trace_steps(task, wanted, step + 1)
    if steps is None:
        return None, note

    # Find the lane granted without a request at the failing step
    last = steps[step]
    unasked = [lane for lane in range(lanes)
               if last["grant"] >> lane & 1 and not last["request"] >> (lane * banks) & ((1 << banks) - 1)]
    if last["reset"] or not unasked:
        return None, f"the trace does not show a lane granted without a request in step {step}"
    lane = unasked[0]

    rows = [f"lane {lane} granted without a request, failed at step {step}",
            f"{'step':>4}  {'reset':>5}  {'lanes requesting':<16}  granted"]
    for number, values in enumerate(steps):
        asking = sum(1 << other for other in range(lanes)
                     if values["request"] >> (other * banks) & ((1 << banks) - 1))
        rows.append(f"{number:>4}  {values['reset']:>5}  {numbers_of(asking):<16}  {numbers_of(values['grant'])}")
    return rows, note


def lane_rule(task, path, step, lanes, banks):
    name = path.rsplit(".", 1)[-1]
    prefix = "u_check."
    wanted = {"clk", prefix + "reset", prefix + "grant", prefix + "request", prefix + "queue_count",
              prefix + "bus_valid", prefix + "bus_bank", prefix + "u_lane.lane_clk"}
    steps, note = trace_steps(task, wanted, step + 1)
    if steps is None:
        return None, note
    if any(values["clk"] != number % 2 for number, values in enumerate(steps)):
        return None, "the trace clock does not rise on every odd step"
    if step % 2 == 0:
        return None, f"the rule failed in step {step}, which follows no rising edge"

    # Take cycle n from its low step 2n, and the cycle after the failing edge from the failing step
    cycles = [{key.removeprefix(prefix): value for key, value in values.items()} for values in steps[0::2]]
    after = {key.removeprefix(prefix): value for key, value in steps[step].items()}
    before = cycles[-1]
    request = after["request"]
    if name == "one_bank":
        seen = request & (request - 1) != 0
    elif name == "none_in_reset":
        seen = before["reset"] and request != 0
    elif name == "head_kept":
        seen = not before["reset"] and before["request"] and not before["grant"] and request != before["request"]
    else:
        seen = (not before["reset"] and before["grant"]
                and not (after["bus_valid"] and before["request"] == 1 << after["bus_bank"]))
    if not seen:
        return None, f"the trace does not break {name} at step {step}"

    # List the banks that request names, - for none
    width = max(len("request"), *(len(numbers_of(values["request"])) for values in cycles + [after]))
    rows = [f"{name} failed at the edge after cycle {len(cycles) - 1} (step {step})",
            f"{'cycle':>5}  {'lane_clk':>8}  {'reset':>5}  {'grant':>5}  {'request':<{width}}  {'count':>5}  "
            f"{'bus_valid':>9}  bus_bank"]
    for number, values in enumerate(cycles + [after]):
        # The gated clock is high in the step of each edge that the gate passes
        edge = "." if number == 0 else ("rose" if steps[2 * number - 1]["u_check.u_lane.lane_clk"] else "held")
        inputs = (f"{values['reset']:>5}  {values['grant']:>5}" if number < len(cycles)
                  else f"{'.':>5}  {'.':>5}")
        rows.append(f"{number:>5}  {edge:>8}  {inputs}  {numbers_of(values['request']):<{width}}  "
                    f"{values['queue_count']:>5}  {values['bus_valid']:>9}  {values['bus_bank']}")
    return rows, note


TABLES = {
    "no_second_grant": second_grant,
    "granted_only_asked": grant_unasked,
    "one_bank": lane_rule,
    "none_in_reset": lane_rule,
    "head_kept": lane_rule,
    "head_sent": lane_rule,
}


def refuted(task, args):
    status, text = read_status(task)
    with open(task.log) as log_file:
        log = log_file.read()
    if status is None:
        return False, text
    if status != "FAIL":
        return False, f"no counterexample, sby status {text!r}"
    if task.process.returncode != 2:
        return False, f"sby exit {task.process.returncode} with status FAIL"
    failed = FAILED_ASSERTION.search(log)
    if not failed:
        return False, "status FAIL without a failed assertion"
    path = failed.group(1).replace("\\", "")
    step = int(failed.group(2))
    top, names = HARNESSES[args.harness]
    name = path.rsplit(".", 1)[-1]
    if not path.startswith(top) or name not in names:
        return False, f"failed assertion {path} is none of the {args.harness} harness"
    if name != args.assertion:
        return False, f"failed on {name}, not on {args.assertion}"
    rows, note = TABLES[name](task, path, step, args.lanes, int(re.search(r"\d+$", task.name).group()))
    if rows is None:
        return False, note
    table = os.path.join(args.out, task.name + "_trace.txt")
    with open(table, "w") as table_file:
        table_file.write(f"{task.name}, trace {note}\n")
        table_file.write("\n".join(rows) + "\n")
    print(f"{task.name}: {rows[0]}, trace {note}")
    for row in rows[1:]:
        print(f"    {row}")
    return True, f"FAIL on {name} with a counterexample at step {step}, table in {table}"


def main():
    parser = argparse.ArgumentParser(description="Run formal proof tasks and judge their results")
    parser.add_argument("tasks", nargs="+", help="sby tasks, each ending in its bank count")
    parser.add_argument("--sby", required=True, help="sby file")
    parser.add_argument("--harness", choices=sorted(HARNESSES), required=True)
    parser.add_argument("--out", required=True, help="folder for the task folders and logs")
    parser.add_argument("--limit", type=int, required=True, help="seconds before a task is killed")
    parser.add_argument("--expect", choices=("proof", "counterexample"), required=True)
    parser.add_argument("--assertion", help="the assertion that a counterexample must break")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()
    if args.expect == "counterexample" and args.assertion not in HARNESSES[args.harness][1]:
        parser.error(f"--assertion must name one of {', '.join(HARNESSES[args.harness][1])}")
    if any(not re.search(r"\d+$", task) for task in args.tasks):
        parser.error("every task name must end in its bank count")

    # The sby file names its sources from the project's top
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

    # Check the tools
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"missing tool: {' '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Run every task at once
    start = time.monotonic()
    tasks = [start_task(name, args.sby, args.out) for name in args.tasks]
    wait_all(tasks, args.limit)

    # Judge each task
    failed = 0
    for task in tasks:
        try:
            if args.expect == "proof":
                good, note = proved(task)
            else:
                good, note = refuted(task, args)
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            good, note = False, f"result not read: {error!r}"
        print(f"{task.name}: {note}, {task.seconds:.1f} s{'' if good else ', FAILED'}")
        failed += not good
    print(f"{len(tasks) - failed} of {len(tasks)} tasks as expected, {time.monotonic() - start:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
