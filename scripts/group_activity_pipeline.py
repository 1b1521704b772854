#!/usr/bin/env python3
"""Load and change shares of the register groups of the IFFT, correlator and lag accumulator."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

# unit, group and whether release 1.5 gives it a clock gate of its own
GROUPS = [
    ("u_ifft", "read", False),
    ("u_ifft", "valid", False),
    ("u_ifft", "bin", True),
    *[("u_ifft", f"stage{stage}.{group}", gated)
      for stage in range(3)
      for group, gated in (("line", False), ("emit", True), ("product", True), ("out", True), ("valid", False))],
    ("u_ifft", "stage3.line", False),
    ("u_ifft", "stage3.emit", True),
    ("u_ifft", "stage3.out", True),
    ("u_ifft", "stage3.valid", False),
    ("u_ifft", "stage4.line", False),
    ("u_ifft", "stage4.out", True),
    ("u_ifft", "stage4.valid", False),
    ("u_correlator", "valid", False),
    ("u_correlator", "take", False),
    ("u_correlator", "halves", True),
    ("u_correlator", "aligned", False),
    ("u_correlator", "product", False),
    ("u_correlator", "group", False),
    ("u_correlator", "sum", False),
    ("u_lag_accum", "control", False),
    ("u_lag_accum", "readout", True),
    ("u_lag_accum", "valid", False),
    ("u_lag_accum", "read", False),
    ("u_lag_accum", "write", False),
    ("u_lag_accum", "bank", False),
    *[("u_lag_accum", f"address{bank}", True) for bank in range(4)],
    ("u_lag_accum", "settle", False),
]

LINE = re.compile(r"GROUP (\S+) (\S+) flops (\d+) edges (\d+) loads (\d+) changes (\d+) opens (\d+)$")
GATE_LINE = re.compile(r"GATE group_activity_pipeline\.tb\.dut\.(\S+)\.u_gate_activity edges (\d+) opens (\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="sources, one a line")
parser.add_argument("--work", required=True)
parser.add_argument("--lanes", type=int, required=True, choices=(16, 32, 64), help="LANES of the top")
parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                    help="window in ns; by default the workload run's load window")
parser.add_argument("--gates", action="store_true", help="count the edges that each group's own clock gate passes")
parser.add_argument("--period-ns", help="clk period of the run; by default that of design.json")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL group_activity {message}")
    sys.exit(1)


if not os.environ.get("CDE_SIM"):
    fail("no simulator command in CDE_SIM")
if not pathlib.Path(args.files).is_file():
    fail(f"{args.files} is missing")
simulator = shlex.split(os.environ["CDE_SIM"]) + ["-f", str(pathlib.Path(args.files).resolve()),
                                                 "-D", f"GROUP_LANES={args.lanes}"]

design = json.loads((root / "design.json").read_text())
plusargs = next((entry for entry in design["bench"]["plusargs"] if "workload" in entry), None)
if plusargs is None:
    fail("design.json lists no workload run")
plusargs = shlex.split(plusargs) + [f"+period_ns={args.period_ns or design['clocks'][0]['period_ns']}"]


def run(command, log):
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{log.name}: over {args.timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


# the whole workload run gives the window
if args.window:
    start, end = args.window
    print(f"NOTE window given: {start:.0f} to {end:.0f} ns")
else:
    code, lines = run(simulator + ["--top", design["bench"]["top"]] + plusargs, work / "workload.log")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0 or verdicts[-1:] != ["BENCH PASS"] or "BENCH FAIL" in verdicts:
        fail(f"the workload run ended with exit {code} and {verdicts[-1:] or 'no verdict'} ({work / 'workload.log'})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures.setdefault(match[1], int(match[2]))
    start, end = figures.get("load_from_ns"), figures.get("load_to_ns")
    if start is None or end is None:
        fail(f"no load window in the workload run ({work / 'workload.log'})")
    if figures.get("lanes") != args.lanes:
        fail(f"the monitor's groups are those of {args.lanes} lanes, and the run has {figures.get('lanes')}")
    print(f"NOTE load window from the workload run: {start} to {end} ns")

# the monitor's run, which ends with the window
command = simulator + (["-D", "GROUP_GATES"] if args.gates else [])
command += ["--top", "group_activity_pipeline"] + plusargs + [f"+group_from_ns={start}", f"+group_to_ns={end}"]
code, lines = run(command, work / "monitor.log")
if code != 0:
    fail(f"the monitor's run ended with exit {code} ({work / 'monitor.log'})")
failures = [line for line in lines if line.startswith("GROUP_WINDOW FAIL") or "BENCH FAIL" in line]
if failures:
    fail(f"{failures[0]} ({work / 'monitor.log'})")
closed = [line for line in lines if line.startswith("GROUP_WINDOW ") and " closed, " in line]
if len(closed) != 1:
    fail(f"the window did not close ({work / 'monitor.log'})")
clk_edges = int(closed[0].rsplit(" ", 1)[1])

found = {}
for line in lines:
    if line.startswith("GROUP "):
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line '{line}'")
        key = (match[1], match[2])
        if key in found:
            fail(f"{key[0]} {key[1]} reported twice")
        found[key] = [int(value) for value in match.groups()[2:]]

# every clock gate of the design, by instance, with --gates
gates = {}
for line in lines:
    if line.startswith("GATE "):
        match = GATE_LINE.match(line)
        if not match:
            fail(f"unparsed line '{line}'")
        if match[1] in gates:
            fail(f"gate {match[1]} reported twice")
        gates[match[1]] = (int(match[2]), int(match[3]))
if args.gates and not gates:
    fail("no clock gate reported its gated clock")
if gates and not args.gates:
    fail("clock gates reported without --gates")
for path, (edges, _) in sorted(gates.items()):
    if edges != clk_edges:
        fail(f"{path}: {edges} edges at the gate against {clk_edges} of clk")

expected = {(unit, group): gated for unit, group, gated in GROUPS}
missing = [f"{unit} {group}" for unit, group in expected if (unit, group) not in found]
strays = [f"{unit} {group}" for unit, group in found if (unit, group) not in expected]
if missing:
    fail(f"no line for {', '.join(missing)}")
if strays:
    fail(f"unknown groups {', '.join(strays)}")


def share(count, edges):
    return 100.0 * count / edges


table = [f"window {start:.0f} to {end:.0f} ns, {clk_edges} clk edges",
         f"{'unit':14s} {'group':16s} {'flops':>6s} {'edges':>7s} {'load %':>8s} {'change %':>9s}"
         + (f" {'open %':>8s}" if args.gates else "")]
for unit, group, gated in GROUPS:
    flops, edges, loads, changes, opens = found[(unit, group)]
    if edges == 0:
        fail(f"{unit} {group}: no clock edge in the window")
    if edges != clk_edges:
        fail(f"{unit} {group}: {edges} edges of the unit's clock against {clk_edges} of clk")
    if args.gates and gated and opens < changes:
        fail(f"{unit} {group}: its flops changed on {changes} edges, and its gate passed {opens}")
    row = f"{unit:14s} {group:16s} {flops:6d} {edges:7d} {share(loads, edges):8.2f} {share(changes, edges):9.2f}"
    if args.gates:
        row += f" {share(opens, edges):8.2f}" if gated else f" {'-':>8s}"
    table.append(row)
if gates:
    table.append(f"{'gate':52s} {'open %':>8s}")
    for path in sorted(gates, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        table.append(f"{path:52s} {share(gates[path][1], clk_edges):8.2f}")
(work / "groups.txt").write_text("\n".join(table) + "\n")
print("\n".join(table))
print(f"PASS group_activity {len(GROUPS)} groups over {clk_edges} clk edges")
