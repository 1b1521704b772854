#!/usr/bin/env python3
"""Workload activity of the final netlist over the load window, for the drop analysis."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from workload import workload_command  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="simulation models of the kit's cells")
parser.add_argument("--vcd", required=True, help="activity file to write")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
vcd = pathlib.Path(args.vcd).resolve()
work = vcd.parent
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL ir_activity {message}")
    sys.exit(1)


if not os.environ.get("CDE_SIM"):
    fail("no simulator command in CDE_SIM")
for path in (args.netlist, args.cells):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")


def run(command, log):
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{log.name}: over {args.timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


# workload run as design.json gives it
simulator, bench_top, plusargs = workload_command(root, args.cells, args.netlist, work, fail)

# The full run must pass on the netlist, and it gives the load window.
code, lines = run(simulator + ["--top", bench_top] + plusargs, work / "workload.log")
verdicts = [line for line in lines if line.startswith("BENCH ")]
if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(verdicts):
    fail(f"the workload run on the netlist ended with exit {code} and {verdicts[-1:] or 'no verdict'} "
         f"({work / 'workload.log'})")
figures = {}
for line in lines:
    match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
    if match:
        figures.setdefault(match[1], int(match[2]))
start, end = figures.get("load_from_ns"), figures.get("load_to_ns")
if start is None or end is None or end <= start:
    fail(f"no load window in the workload run ({work / 'workload.log'})")

# second run, dumping the netlist inside the window only
vcd.unlink(missing_ok=True)
command = simulator + ["--top", "power_window"] + plusargs
command += [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={vcd}"]
code, lines = run(command, work / "window.log")
if code != 0 or not any(line.startswith("WINDOW ") and line.endswith("dumped") for line in lines) or not vcd.is_file():
    fail(f"the window run ended with exit {code} ({work / 'window.log'})")
(work / "window.txt").write_text(f"{start} {end}\n")
print(f"NOTE load window {start} to {end} ns of the workload dumped to {vcd}")
