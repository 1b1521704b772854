#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL reset_{args.name} {message}")
    sys.exit(1)


simulator = os.environ.get("CDE_SIM", "")
if not simulator:
    fail("no simulator command in CDE_SIM")
sources = [pathlib.Path(path) for path in args.sources] + [root / "scripts" / "reset_check_tb.sv"]
for path in sources:
    if not path.is_file():
        fail(f"{path} is missing")
(work / "files.f").write_text("\n".join(str(path.resolve()) for path in sources) + "\n")

command = shlex.split(simulator) + ["-f", "files.f", "--top", "reset_check_tb"]
try:
    run = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                         timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran over {args.timeout} s")
(work / "sim.log").write_text(run.stdout)
lines = run.stdout.splitlines()

results = [line for line in lines if re.match(r"(PASS|FAIL) \w+ ", line)]
for line in results:
    print(line)

# Every RTL assertion is disabled by its unit's reset, which the synchronizers
# assert from time 0. An error while the resets are asserted fails the check
# too, because it points to a missing disable or a reset that has not reached
# the unit.
release = next((index for index, line in enumerate(lines) if line.startswith("RELEASE ")), None)
if release is None:
    fail(f"the resets were never released ({work / 'sim.log'})")
errors = [index for index, line in enumerate(lines) if re.match(r"(ERROR|FATAL)\b", line)]
before = sum(index < release for index in errors)
if errors:
    print(f"FAIL assertions {before} errors before the release and {len(errors) - before} after, "
          f"the first: {lines[errors[0]]}")
else:
    print("PASS assertions 0 errors before or after the release")

verdict = [line for line in lines if line.startswith("RESET ")]
if errors or run.returncode != 0 or len(results) != 7 or verdict != ["RESET PASS"]:
    tail = "; ".join(lines[-3:])
    fail(f"exit {run.returncode}, {len(errors)} errors, {len(results)} result lines, {verdict or 'no verdict'} "
         f"({work / 'sim.log'}: {tail})")
print(f"PASS reset_{args.name} every control output known after both resets")
