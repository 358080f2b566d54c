#!/usr/bin/env python3
"""Fairness proof runs"""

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
FAILED_ASSERTION = re.compile(r"summary:\s+failed assertion fairness_check\.\\?g_bank\[(\d+)\]\.g_lane\[(\d+)\]"
                              r"\.no_second_grant at \S+ step (\d+)")
TRACE_LINE = re.compile(r"summary: counterexample trace: (\S+)")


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


def lanes_of(mask):
    return " ".join(str(lane) for lane in range(mask.bit_length()) if mask >> lane & 1) or "-"


def counterexample(task, bank, lane, step):
    with open(task.log) as log_file:
        trace = TRACE_LINE.search(log_file.read())
    if not trace or not os.path.isfile(trace.group(1)):
        return None, "no counterexample trace"
    prefix = f"u_xbar.g_bank[{bank}]."
    wanted = {"reset", prefix + "requests", prefix + "granted", prefix + "priority_q"}
    # smtbmc adds the state after the failing step, which the table leaves out
    steps = read_trace_steps(trace.group(1), wanted)[:step + 1]
    if len(steps) != step + 1 or any(set(values) != wanted for values in steps):
        return None, f"trace {trace.group(1)} gives {len(steps)} of {step + 1} steps, or lacks a signal"

    # Check the failure again from the trace, as the harness states it
    rows = [f"{'step':>4}  {'reset':>5}  {'requesting':<16}  {'granted':>7}  priority_q"]
    served = 0
    seen = False
    for number, values in enumerate(steps):
        requests = values[prefix + "requests"]
        granted = values[prefix + "granted"]
        waiting = not values["reset"] and requests >> lane & 1 and not granted >> lane & 1
        others = granted & ~(1 << lane)
        if waiting and others & served and number == step:
            seen = True
        rows.append(f"{number:>4}  {values['reset']:>5}  {lanes_of(requests):<16}  {lanes_of(granted):>7}  "
                    f"{values[prefix + 'priority_q']:08b}")
        served = served | others if waiting else 0
    if not seen:
        return None, f"the trace does not show lane {lane} passed twice at bank {bank} in step {step}"
    return rows, trace.group(1)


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


def refuted(task, out):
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
        return False, "status FAIL without a failed fairness assertion"
    bank, lane, step = (int(value) for value in failed.groups())
    rows, note = counterexample(task, bank, lane, step)
    if rows is None:
        return False, note
    table = os.path.join(out, task.name + "_trace.txt")
    with open(table, "w") as table_file:
        table_file.write(f"bank {bank}, lane {lane} waiting, failed at step {step} ({note})\n")
        table_file.write("\n".join(rows) + "\n")
    print(f"{task.name}: bank {bank}, lane {lane} passed twice at step {step}, trace {note}")
    for row in rows:
        print(f"    {row}")
    return True, f"FAIL with a counterexample at step {step}, table in {table}"


def main():
    parser = argparse.ArgumentParser(description="Run fairness proof tasks and judge their results")
    parser.add_argument("tasks", nargs="+")
    parser.add_argument("--sby", required=True, help="sby file")
    parser.add_argument("--out", required=True, help="folder for the task folders and logs")
    parser.add_argument("--limit", type=int, required=True, help="seconds before a task is killed")
    parser.add_argument("--expect", choices=("proof", "counterexample"), required=True)
    args = parser.parse_args()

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
        if args.expect == "proof":
            good, note = proved(task)
        else:
            good, note = refuted(task, args.out)
        print(f"{task.name}: {note}, {task.seconds:.1f} s{'' if good else ', FAILED'}")
        failed += not good
    print(f"{len(tasks) - failed} of {len(tasks)} tasks as expected, {time.monotonic() - start:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
