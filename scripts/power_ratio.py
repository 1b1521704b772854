#!/usr/bin/env python3
"""Idle-to-load ratio of standard-cell power over the workload's windows."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from workload import workload_command  # noqa: E402

LIMIT = 15.0
WHOLE_RUN_BOUND_NS = 100_000_000

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--cells", required=True, help="simulation models of the kit's cells")
parser.add_argument("--work", required=True)
parser.add_argument("--vcd", nargs=2, metavar=("IDLE", "LOAD"),
                    help="activity files already made, in place of the workload runs")
parser.add_argument("--whole", action="store_true", help="a third window, workload, over the whole workload run")
parser.add_argument("--dumps-only", action="store_true", help="stop once the windows are dumped")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL power_ratio {message}")
    sys.exit(1)


if args.vcd and (args.whole or args.dumps_only):
    fail("--vcd takes no --whole or --dumps-only")

for name in ("CDE_SIM", "CDE_PNR"):
    if not os.environ.get(name):
        fail(f"no command in {name}")
for path in (args.netlist, args.db, args.sdc, args.cells) + ((args.spef,) if args.spef else ()):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")


def dump_end_ns(path):
    """Time of the last change in an activity file, in ns."""
    with open(path, "rb") as dump:
        header = dump.read(4096).decode(errors="replace")
        dump.seek(max(0, path.stat().st_size - 65536))
        tail = dump.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s*(\d+)\s*(fs|ps|ns|us)", header)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.MULTILINE)
    if not scale or not stamps:
        fail(f"no timescale or time stamp in {path}")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale[2]]
    return int(stamps[-1]) * int(scale[1]) * unit


def run(command, log, cwd, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{log.name}: over {args.timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


if args.vcd:
    activity = {"idle": pathlib.Path(args.vcd[0]).resolve(), "load": pathlib.Path(args.vcd[1]).resolve()}
    scope = "power_window/tb/dut"
    for path in activity.values():
        if not path.is_file():
            fail(f"{path} is missing")
    print(f"NOTE activity from the given files {activity['idle']} and {activity['load']}")
else:
    # the workload run on the netlist, as the testbench and design.json give it
    simulator, bench_top, plusargs = workload_command(root, args.cells, args.netlist, work, fail)

    # full run: the netlist must pass, and it gives the windows
    code, lines = run(simulator + ["--top", bench_top] + plusargs, work / "workload.log", root)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(verdicts):
        fail(f"the workload run on the netlist ended with exit {code} and {verdicts[-1:] or 'no verdict'} "
             f"({work / 'workload.log'})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures.setdefault(match[1], int(match[2]))
    windows = {}
    for name in ("idle", "load"):
        start, end = figures.get(f"{name}_from_ns"), figures.get(f"{name}_to_ns")
        if start is None or end is None or end <= start:
            fail(f"no {name} window in the workload run ({work / 'workload.log'})")
        windows[name] = (start, end)
    print(f"NOTE windows from the workload run: idle {windows['idle'][0]} to {windows['idle'][1]} ns, "
          f"load {windows['load'][0]} to {windows['load'][1]} ns")

    # The testbench's own finish ends the whole window's run, so the bound only
    # has to lie past its watchdog.
    if args.whole:
        windows["workload"] = (0, WHOLE_RUN_BOUND_NS)

    # one run for each window, dumping only inside it
    activity = {name: work / f"{name}.vcd" for name in windows}
    scope = "power_window/tb/dut"

    def dump(name):
        start, end = windows[name]
        command = simulator + ["--top", "power_window"] + plusargs
        command += [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={activity[name]}"]
        return run(command, work / f"{name}_window.log", root)

    with concurrent.futures.ThreadPoolExecutor(len(windows)) as pool:
        dumps = dict(zip(windows, pool.map(dump, windows)))
    for name, (code, lines) in dumps.items():
        closed = any(line.startswith("WINDOW ") and line.endswith("dumped") for line in lines)
        if name == "workload":
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            if code != 0 or closed or verdicts[-1:] != ["BENCH PASS"]:
                fail(f"the whole workload run ended with exit {code} and {verdicts[-1:] or 'no verdict'} "
                     f"({work / 'workload_window.log'})")
            print(f"NOTE workload window: the whole run, 0 to {dump_end_ns(activity[name]):.0f} ns")
        elif code != 0 or not closed:
            fail(f"the {name} window run ended with exit {code} ({work / f'{name}_window.log'})")

    if args.dumps_only:
        print(f"NOTE activity dumped into {', '.join(str(path) for path in activity.values())}")
        sys.exit(0)

# power of each window at the typical corner


def power(name):
    environment = dict(os.environ, CDE_DB=args.db, CDE_SDC=args.sdc, CDE_SPEF=args.spef, CDE_VCD=str(activity[name]),
                       CDE_SCOPE=scope, CDE_WORK=str(work))
    command = shlex.split(os.environ["CDE_PNR"]) + [str(root / "scripts" / "power_report.tcl")]
    return run(command, work / f"{name}_power.log", root, environment)


reports = {name: power(name) for name in activity}

# The load and whole-run dumps are a few gigabytes each and go once read. The
# idle dump stays for the negative test.
if not args.vcd:
    for name in activity:
        if name != "idle":
            activity[name].unlink(missing_ok=True)
cells = {}
for name, (code, lines) in reports.items():
    found = [re.match(r"POWER cells_w (\S+) macro_w (\S+) total_w (\S+) parasitics (\w+)", line) for line in lines]
    found = [match for match in found if match]
    annotated = [re.match(r"(vcd|unannotated)\s+(\d+)$", line) for line in lines]
    annotated = {match[1]: int(match[2]) for match in annotated if match}
    if code != 0 or len(found) != 1 or len(annotated) != 2:
        fail(f"no power for the {name} window, exit {code} ({work / f'{name}_power.log'})")
    cells[name] = float(found[0][1])
    share = 100.0 * annotated["vcd"] / max(1, annotated["vcd"] + annotated["unannotated"])
    print(f"{'PASS' if share >= 95.0 else 'FAIL'} activity_{name} {share:.1f} % of pins annotated from the window, "
          f"95 % or more wanted")
    if share < 95.0:
        fail(f"too few pins with activity in the {name} window")
    print(f"NOTE {name} window: standard cells {1e3 * cells[name]:.3f} mW, macros {1e3 * float(found[0][2]):.3f} mW, "
          f"{found[0][4]} parasitics")

if cells["load"] <= 0:
    fail(f"no load power ({cells['load']} W)")
ratio = 100.0 * cells["idle"] / cells["load"]
verdict = "PASS" if ratio <= LIMIT else "FAIL"
print(f"{verdict} power_ratio idle {1e3 * cells['idle']:.3f} mW over load {1e3 * cells['load']:.3f} mW is "
      f"{ratio:.1f} %, {LIMIT:.0f} % at most")
sys.exit(0 if verdict == "PASS" else 1)
