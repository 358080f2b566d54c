"""Netlist preparation and simulator runs for the own checks"""

import glob
import os
import re
import shlex
import subprocess
import sys
import threading
import time

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SRAM_MODEL = "models/fakeregfile_128x64.sv"


def cell_models():
    """The kit's RVT cell models, read in place."""
    files = sorted(glob.glob(os.path.join(STDCELL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"error: no cell models under {STDCELL_DIR}")
    return files


def prepare_netlist(source, target):
    """Copy a netlist with every LVT and SLVT cell renamed to its RVT twin.

    The kit ships Verilog for the RVT cells only. The flavors share names,
    pins and functions, so the renamed netlist simulates the same logic.
    """
    if not os.path.exists(source):
        sys.exit(f"error: {source} is missing")
    with open(source) as netlist:
        text = netlist.read()
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as copy:
        copy.write(text)
    print(f"{source}: {renamed} LVT and SLVT cells renamed to RVT in {target}")


def run(template, top, files, plusargs, work, name, seed=1, timeout=600, defines=(), includes=()):
    """Run one simulation from a command template and return its output lines.

    The template comes from the make include of the tools and holds {top},
    {files} and {seed}. Defines and include folders go at the head of the file
    list. Output goes to the terminal and to WORK/NAME.log. A run
    past the time-out is killed and returns None as its exit code.
    """
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as listing:
        options = [f"+define+{define}" for define in defines] + [f"+incdir+{os.path.abspath(f)}" for f in includes]
        listing.write("\n".join(options + [os.path.abspath(f) for f in files]) + "\n")
    command = shlex.split(template.format(top=top, files=file_list, seed=seed)) + plusargs
    log_path = os.path.join(work, f"{name}.log")
    print(f"simulating {name}: {' '.join(command[:3])} ... (log {log_path})", flush=True)

    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            sys.exit(f"error: the simulator did not start: {error}")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "warning" not in line:
                print(f"  {line}", end="", flush=True)
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.monotonic() - start
    if timed_out:
        print(f"{name} was stopped after {timeout} s")
        return None, lines, seconds
    print(f"{name} took {seconds:.1f} s and exited with {process.returncode}")
    return process.returncode, lines, seconds
