#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist, one line per chain."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the stitch's chain report")
parser.add_argument("--cells", required=True, help="simulation models of the kit's cells")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL scan_shift {message}")
    sys.exit(1)


simulator = os.environ.get("CDE_SIM", "")
if not simulator:
    fail("no simulator command in CDE_SIM")
for path in (args.netlist, args.chains, args.cells):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")

# chain lengths as stitched
lengths = {}
for line in pathlib.Path(args.chains).read_text().splitlines():
    match = re.match(r"chain (\d+): (\d+) flops", line)
    if not match:
        fail(f"unparsed line in {args.chains}: {line}")
    lengths[int(match[1])] = int(match[2])
if sorted(lengths) != list(range(16)):
    fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to 15")

sources = [args.cells, *sorted(str(path) for path in (root / "rtl" / "models").glob("*.sv")),
           args.netlist, str(root / "scripts" / "scan_shift_tb.sv")]
(work / "files.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in sources) + "\n")

command = shlex.split(simulator) + ["-f", "files.f", "--top", "scan_shift_tb"]
command += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
try:
    run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran over {args.timeout} s")
(work / "sim.log").write_text(run.stdout + run.stderr)

results = [line for line in run.stdout.splitlines() if re.match(r"(PASS|FAIL) chain_\d+ ", line)]
for line in results:
    print(line)
summary = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
if run.returncode != 0 or len(results) != 16 or summary != ["SCAN PASS 16 of 16 chains"]:
    tail = "; ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
    fail(f"exit {run.returncode}, {len(results)} chain lines, {summary or 'no summary'} ({work / 'sim.log'}: {tail})")
print(f"PASS scan_shift 16 chains of {min(lengths.values())} to {max(lengths.values())} flops shifted through {args.netlist}")
