#!/usr/bin/env python3
"""Register-group activity of the holding units over the workload's load window."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--files", required=True, help="sources of the design, its models and the testbench")
parser.add_argument("--monitor", required=True, help="the monitor, scripts/group_activity_holding.sv")
parser.add_argument("--cases", required=True, help="the testbench's case folder")
parser.add_argument("--work", required=True, help="work folder")
parser.add_argument("--lanes", type=int, required=True, choices=(16, 32, 64), help="LANES of the top")
parser.add_argument("--window", help="FROM:TO in ns; by default the load window that the workload run prints")
parser.add_argument("--gates", action="store_true", help="the RTL has the group gates: count their gated clocks too")
parser.add_argument("--plusargs", default="+test=workload +seed=1 +period_ns=0.941")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

# The upper queue holds LANES / 16 + 2 entries, the peak unit's input takes
# one 32-bit value a lag of the pair (two at 64 lanes), and the issue
# counter counts the cycles of a sweep, 32,768 / LANES.
depth = args.lanes // 16 + 2
lags = 2 if args.lanes == 64 else 1
issue_bits = (32768 // args.lanes - 1).bit_length()

# groups of each unit, and the unit's flop count
UNITS = {
    "u_upper_queue": (depth.bit_length() + 1 + 256 * depth, ["count"] + [f"entry{e}" for e in range(depth)]),
    "u_peak": (152 + 32 * lags, ["control", "input", "peak"]),
    "u_history": (299, [f"quarter{q}" for q in range(4)] + ["status", "block", "bank"]),
    "u_sweep_ctrl": (561 + issue_bits, ["configuration", "word", "start", "pipe", "control", "issue", "read", "gap",
                                        "timing", "cycle", "completed", "product", "result"]),
    "u_envelope": (953, ["shift", "valid", "power", "energy", "write", "mean"] + [f"word{i}" for i in range(32)]
                   + ["read", "level", "scaled", "output", "block"]),
}


def fail(message):
    print(f"FAIL group_activity {message}")
    sys.exit(1)


if not os.environ.get("CDE_SIM"):
    fail("no simulator command in CDE_SIM")
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
sources = pathlib.Path(args.files).read_text().split()
for path in sources + [args.monitor]:
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")
(work / "files.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in sources + [args.monitor]) + "\n")
simulator = shlex.split(os.environ["CDE_SIM"]) + ["-f", str(work / "files.f")]
plusargs = [f"+cases={pathlib.Path(args.cases).resolve()}"] + shlex.split(args.plusargs)


def run(command, log):
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{log}: over {args.timeout} s")
    (work / log).write_text(result.stdout)
    lines = result.stdout.splitlines()
    stopped = [line for line in lines if line.startswith("GROUP_WINDOW FAIL")]
    if stopped:
        fail(f"{stopped[0][len('GROUP_WINDOW FAIL '):]} ({work / log})")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the run ended with exit {result.returncode} and {verdicts[-1:] or 'no verdict'} ({work / log})")
    return lines


defines = ["-D", f"GROUP_LANES={args.lanes}"] + (["-D", "GROUP_GATES"] if args.gates else [])
if args.window:
    match = re.fullmatch(r"(\d+(?:\.\d*)?):(\d+(?:\.\d*)?)", args.window)
    if not match:
        fail(f"window '{args.window}' is not FROM:TO")
    window = (float(match[1]), float(match[2]))
else:
    lines = run(simulator + defines + ["--top", "group_activity_holding", "+window_from_ns=0", "+window_to_ns=1"]
                + plusargs, "window.log")
    figures = dict(re.findall(r"^FIGURE (load_from_ns|load_to_ns|lanes) (\d+)$", "\n".join(lines), re.MULTILINE))
    if "load_from_ns" not in figures or "load_to_ns" not in figures:
        fail(f"no load window in the workload run ({work / 'window.log'})")
    if figures.get("lanes") != str(args.lanes):
        fail(f"the groups are for {args.lanes} lanes, the run has {figures.get('lanes')}")
    window = (float(figures["load_from_ns"]), float(figures["load_to_ns"]))
print(f"NOTE window {window[0]:.0f} to {window[1]:.0f} ns")

lines = run(simulator + defines + ["--top", "group_activity_holding", f"+window_from_ns={window[0]}",
                                   f"+window_to_ns={window[1]}"] + plusargs, "groups.log")

found = {}
pattern = re.compile(r"^GROUP (\w+) (\w+) flops (\d+) edges (\d+) loads (\d+) changes (\d+) opens (\d+) misses (\d+)$")
for line in lines:
    if line.startswith("GROUP "):
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line '{line}'")
        key = (match[1], match[2])
        if key in found:
            fail(f"{key[0]} {key[1]} is reported twice")
        found[key] = [int(value) for value in match.groups()[2:]]

# every clock gate of the design, by instance, with --gates
gates = {}
prefix, suffix = "group_activity_holding.tb.dut.", ".u_gate_activity"
gate_pattern = re.compile(r"^GATE (\S+) edges (\d+) opens (\d+)$")
for line in lines:
    if line.startswith("GATE "):
        match = gate_pattern.match(line)
        if not match or not match[1].startswith(prefix) or not match[1].endswith(suffix):
            fail(f"unparsed line '{line}'")
        path = match[1][len(prefix):-len(suffix)]
        if path in gates:
            fail(f"gate {path} is reported twice")
        gates[path] = (int(match[2]), int(match[3]))
if args.gates and not gates:
    fail("no clock gate reported its gated clock")
if gates and not args.gates:
    fail("clock gates reported without --gates")

edges = {values[1] for values in found.values()} | {gate_edges for gate_edges, _ in gates.values()}
status = 0
for unit, (unit_flops, groups) in UNITS.items():
    missing = [group for group in groups if (unit, group) not in found]
    if missing:
        fail(f"no line for {unit} {' '.join(missing)}")
    total = sum(found[unit, group][0] for group in groups)
    if total != unit_flops:
        fail(f"{unit}: the groups hold {total} flops, the unit {unit_flops}")
if len(found) != sum(len(groups) for _, groups in UNITS.values()):
    fail("lines for groups that are not listed")
if len(edges) != 1:
    fail(f"the units and gates saw different edge counts {sorted(edges)}")
edges = edges.pop()
if edges == 0:
    fail(f"no clock edge in the window {window[0]:.0f} to {window[1]:.0f} ns")

print(f"{'unit':14} {'group':14} {'flops':>5} {'load %':>7} {'change %':>8}" + (f" {'open %':>7}" if args.gates else ""))
for unit, (_, groups) in UNITS.items():
    for group in groups:
        flops, _, loads, changes, opens, misses = found[unit, group]
        line = f"{unit:14} {group:14} {flops:5d} {100 * loads / edges:7.3f} {100 * changes / edges:8.3f}"
        if args.gates:
            line += f" {100 * opens / edges:7.3f}"
            if misses:
                line += f"  {misses} loads behind a closed gate"
                status = 1
        if changes > loads:
            line += "  changes without a load"
            status = 1
        print(line)
if gates:
    print(f"{'gate':52} {'open %':>7}")
    for path in sorted(gates, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        print(f"{path:52} {100 * gates[path][1] / edges:7.3f}")
print(f"{'PASS' if status == 0 else 'FAIL'} group_activity {len(found)} groups over {edges} edges "
      f"of {window[0]:.0f} to {window[1]:.0f} ns")
sys.exit(status)
