#!/usr/bin/env python3
"""Open share of every fine clock gate against the load share of its register groups."""

import argparse
import pathlib
import re
import subprocess
import sys

# A gate stuck open passes every edge. At 32 lanes a group is gated only
# where it loads on at most half of the edges, so such a gate exceeds its load
# share by 50 points or more. The widest clean excess is that of the upper
# queue's shallow enables, which open on every upper sample (3.216 % against
# 0.091 % at 32 lanes, 6.433 % against 0.182 % at 64), so the limit is set
# well between the two. At 64 lanes the lag bank addresses load on 96.6 % of
# the edges, where a stuck gate stays inside the limit, so a gate that passes
# every edge fails unless its groups load on every edge.
TOLERANCE = 10.0

# the units' coarse gates
COARSE = {("cde", "u_gate")}

# Groups on the unit clock. start_pipe loads on every edge behind the start
# gate, and the monitor itself fails when that gate holds back an edge on
# which start_pipe would change.
UNGATED = {
    "u_upper_queue": ["count"],
    "u_peak": ["control"],
    "u_history": ["status", "bank"],
    "u_sweep_ctrl": ["pipe", "control", "issue", "gap", "cycle"],
    "u_envelope": ["valid", "read"],
    "u_ifft": ["read", "valid"] + [f"stage{stage}.{group}" for stage in range(5) for group in ("line", "valid")],
    "u_correlator": ["valid", "take", "aligned", "product", "group", "sum"],
    "u_lag_accum": ["control", "valid", "read", "write", "bank", "settle"],
}

GATE_ROW = re.compile(r"(\S*u_gate\w*)\s+(\d+\.\d+)$")
HOLDING_ROW = re.compile(r"(u_\w+)\s+(\S+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)(?:\s+(\d+\.\d+))?$")
PIPELINE_ROW = re.compile(r"(u_\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)(?:\s+(\d+\.\d+|-))?$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True, help="work folder")
parser.add_argument("--tables", nargs=2, required=True, metavar=("HOLDING", "PIPELINE"),
                    help="the release's group tables, without open shares")
parser.add_argument("--holding-files", required=True, help="sources of the holding monitor's run, one a line")
parser.add_argument("--pipeline-files", required=True, help="sources of the pipeline monitor's run, one a line")
parser.add_argument("--monitor", required=True, help="the holding units' monitor")
parser.add_argument("--cases", required=True, help="the testbench's case folder")
parser.add_argument("--period-ns", required=True, help="clk period of the release")
parser.add_argument("--lanes", type=int, required=True, choices=(16, 32, 64), help="LANES of the release's top")
parser.add_argument("rtl", nargs="+", help="RTL files of the release")
args = parser.parse_args()

STAGES = ["u_ifft.u_stage_0"] + [f"u_ifft.g_stage[{stage}].u_stage" for stage in range(1, 5)]

# module, instance path, monitor, and the register groups behind the gate
GATES = [
    *[("cde_upper_queue", f"u_upper_queue.g_entry[{e}].u_gate_entry", "holding", [f"entry{e}"])
      for e in range(args.lanes // 16 + 2)],
    ("cde_peak", "u_peak.u_gate_input", "holding", ["input"]),
    ("cde_peak", "u_peak.u_gate_peak", "holding", ["peak"]),
    *[("cde_history", f"u_history.g_quarter[{q}].u_gate_quarter", "holding", [f"quarter{q}"]) for q in range(4)],
    ("cde_history", "u_history.u_gate_block", "holding", ["block"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_configuration", "holding", ["configuration"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_start", "holding", ["word", "start"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_read", "holding", ["read"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_timing", "holding", ["timing"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_completed", "holding", ["completed"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_product", "holding", ["product"]),
    ("cde_sweep_ctrl", "u_sweep_ctrl.u_gate_result", "holding", ["result"]),
    ("cde_envelope", "u_envelope.u_gate_shift", "holding", ["shift"]),
    ("cde_envelope", "u_envelope.u_gate_power", "holding", ["power"]),
    ("cde_envelope", "u_envelope.u_gate_energy", "holding", ["energy"]),
    ("cde_envelope", "u_envelope.u_gate_write", "holding", ["write"]),
    ("cde_envelope", "u_envelope.u_gate_mean", "holding", ["mean"]),
    *[("cde_envelope", f"u_envelope.g_word[{i}].u_gate_word", "holding", [f"word{i}"]) for i in range(32)],
    ("cde_envelope", "u_envelope.u_gate_level", "holding", ["level"]),
    ("cde_envelope", "u_envelope.u_gate_scaled", "holding", ["scaled"]),
    ("cde_envelope", "u_envelope.u_gate_output", "holding", ["output"]),
    ("cde_envelope", "u_envelope.u_gate_block", "holding", ["block"]),
    ("cde_ifft", "u_ifft.u_gate_bin", "pipeline", ["bin"]),
    *[("cde_ifft_stage", f"{STAGES[stage]}.g_out_count.u_gate_emit", "pipeline", [f"stage{stage}.emit"])
      for stage in range(4)],
    *[("cde_ifft_stage", f"{STAGES[stage]}.{block}.u_gate_product", "pipeline", [f"stage{stage}.product"])
      for stage, block in ((0, "g_general"), (1, "g_general"), (2, "g_eighth"))],
    *[("cde_ifft_stage", f"{STAGES[stage]}.u_gate_out", "pipeline", [f"stage{stage}.out"]) for stage in range(5)],
    ("cde_correlator", "u_correlator.u_gate_halves", "pipeline", ["halves"]),
    ("cde_lag_accum", "u_lag_accum.u_gate_readout", "pipeline", ["readout"]),
    *[("cde_lag_accum", f"u_lag_accum.g_bank[{bank}].u_gate_address", "pipeline", [f"address{bank}"])
      for bank in range(4)],
]

scripts = pathlib.Path(__file__).resolve().parent
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
failures = []


def stop(message):
    print(f"FAIL gate_share {message}")
    sys.exit(1)


def decimals(figure):
    return len(figure.split(".")[1]) if "." in figure else 0


def read_table(path, kind):
    """Window, rows {(unit, group): (load, open)} and gates {path: open} of a monitor's table, figures
    kept as printed."""
    if not path.is_file():
        stop(f"{path} is missing")
    window = None
    rows = {}
    gates = {}
    row_pattern = HOLDING_ROW if kind == "holding" else PIPELINE_ROW
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or line.startswith("#") or line.startswith("PASS group_activity ") or line.startswith("unit ") \
                or line.startswith("gate "):
            continue
        if line.startswith("NOTE load window from the workload run: "):
            continue
        match = re.fullmatch(r"(?:NOTE )?window (\d+) to (\d+) ns(?:, \d+ clk edges)?", line)
        if match:
            if window and window != (match[1], match[2]):
                stop(f"{path}:{number}: a second window")
            window = (match[1], match[2])
            continue
        match = GATE_ROW.fullmatch(line)
        if match:
            if match[1] in gates:
                stop(f"{path}:{number}: gate {match[1]} appears twice")
            gates[match[1]] = match[2]
            continue
        match = row_pattern.fullmatch(line)
        if not match:
            stop(f"{path}:{number}: unparsed line '{line}'")
        key = (match[1], match[2])
        if key in rows:
            stop(f"{path}:{number}: {key[0]} {key[1]} appears twice")
        load, opened = (match[4], match[6]) if kind == "holding" else (match[5], match[7])
        rows[key] = (load, None if opened in (None, "-") else opened)
    if window is None:
        stop(f"{path} gives no window")
    if not rows:
        stop(f"{path} holds no group")
    return window, rows, gates


# gates of the RTL
instances = set()
for path in args.rtl:
    if not pathlib.Path(path).is_file():
        stop(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        instances |= {(module, name) for name in re.findall(r"\bcde_clock_gate\s+(\w+)\s*\(", body)}
listed = {(module, path.rsplit(".", 1)[1]) for module, path, _, _ in GATES}
for module, name in sorted(instances - listed - COARSE):
    failures.append(f"{module}.{name}: a clock gate of the RTL with no register group")
for module, name in sorted(listed - instances):
    failures.append(f"{module}.{name}: no such clock gate in the RTL")

# Both monitors, with the gates. Each binds a counter into every clock gate,
# which counts the edges that the gate's own output passes, so a gate is
# judged at its gated clock and an enable tied at the gate's pin shows. The
# pipeline monitor counts an edge at the falling edge after it and the
# holding monitor at the edge itself, so their windows differ by one edge at
# each end, and each gate is taken from the run of its groups' table.
holding_files = pathlib.Path(args.holding_files)
pipeline_files = pathlib.Path(args.pipeline_files)
for path in (holding_files, pipeline_files, pathlib.Path(args.monitor)):
    if not path.is_file():
        stop(f"{path} is missing")
runs = {
    "holding": [sys.executable, str(scripts / "group_activity_holding.py"), "--files", str(holding_files),
                "--monitor", args.monitor, "--cases", args.cases, "--work", str(work / "holding"), "--gates",
                "--lanes", str(args.lanes),
                "--plusargs", f"+test=workload +seed=1 +period_ns={args.period_ns}"],
    "pipeline": [sys.executable, str(scripts / "group_activity_pipeline.py"), "--files", str(pipeline_files),
                 "--work", str(work / "pipeline"), "--gates", "--period-ns", args.period_ns,
                 "--lanes", str(args.lanes)],
}
measured = {}
for kind, command in runs.items():
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = work / f"{kind}.txt"
    output.write_text(result.stdout)
    lines = result.stdout.splitlines()
    failed = [line for line in lines if line.startswith("FAIL ")]
    if result.returncode != 0 or failed or not lines or not lines[-1].startswith("PASS group_activity "):
        stop(f"the {kind} monitor ended with exit {result.returncode}: "
             f"{failed[0] if failed else (lines[-1] if lines else 'no output')} ({output})")
    measured[kind] = read_table(output, kind)

tables = {"holding": read_table(pathlib.Path(args.tables[0]), "holding"),
          "pipeline": read_table(pathlib.Path(args.tables[1]), "pipeline")}

# The release's own table: same window, same groups, same load shares.
for kind in ("holding", "pipeline"):
    (table_window, table_rows, _), (run_window, run_rows, _) = tables[kind], measured[kind]
    if table_window != run_window:
        stop(f"the {kind} table's window {table_window[0]} to {table_window[1]} ns is not this run's "
             f"{run_window[0]} to {run_window[1]} ns: a table of another release or clock")
    for key in sorted(table_rows.keys() - run_rows.keys()):
        failures.append(f"{key[0]} {key[1]}: in the {kind} table, not reported by its monitor")
    for key in sorted(run_rows.keys() - table_rows.keys()):
        failures.append(f"{key[0]} {key[1]}: reported by the {kind} monitor, not in its table")
    for key in sorted(table_rows.keys() & run_rows.keys()):
        load = table_rows[key][0]
        if f"{float(run_rows[key][0]):.{decimals(load)}f}" != load:
            failures.append(f"{key[0]} {key[1]}: load {run_rows[key][0]} % in this run, {load} % in the {kind} table")

# every group of the tables has a gate or stays on the unit clock
gated = {(path.split(".")[0], group) for _, path, _, groups in GATES for group in groups}
ungated = {(unit, group) for unit, groups in UNGATED.items() for group in groups}
for kind in ("holding", "pipeline"):
    for key in sorted(tables[kind][1].keys() - gated - ungated):
        failures.append(f"{key[0]} {key[1]}: a group of the {kind} table with no gate and no place on the unit clock")
for key in sorted(gated | ungated):
    if key not in tables["holding"][1] and key not in tables["pipeline"][1]:
        failures.append(f"{key[0]} {key[1]}: no row in the release's tables")

# every gate of the runs is a fine gate of the list or a coarse gate of the top
coarse_names = {name for _, name in COARSE}
for kind in ("holding", "pipeline"):
    for path in sorted(measured[kind][2].keys() - {path for _, path, _, _ in GATES}):
        if path.startswith("u_") or path.rsplit(".", 1)[-1] not in coarse_names:
            failures.append(f"{path}: a clock gate of the {kind} run that is neither listed nor a coarse gate")

print(f"{'gate':52s} {'groups':16s} {'load %':>7s} {'open %':>7s} {'excess':>7s}")
excesses = {}
margins = {}
for _, path, kind, groups in GATES:
    unit = path.split(".")[0]
    keys = [(unit, group) for group in groups]
    if any(key not in tables[kind][1] or key not in measured[kind][1] for key in keys):
        failures.append(f"{path}: no row for {' '.join(groups)} in the {kind} table or run")
        continue
    if path not in measured[kind][2]:
        failures.append(f"{path}: no count of its gated clock in the {kind} run")
        continue
    gate_open = measured[kind][2][path]
    # The group counters take the gate's clock in the same run, so their
    # open share must be the gate's own, within the rounding of the two.
    for key in keys:
        counted = measured[kind][1][key][1]
        if counted is None or abs(float(gate_open) - float(counted)) > \
                0.5 * (10 ** -decimals(counted) + 10 ** -decimals(gate_open)):
            failures.append(f"{path}: open {gate_open} % at its output, {counted} % at the counter of {key[1]}")
    loads = [tables[kind][1][key][0] for key in keys]
    places = max(decimals(figure) for figure in loads + [gate_open])
    # A gate over several groups opens at least as often as the busiest and,
    # within the tolerance, at most as often as all of them together.
    floor = max(float(load) for load in loads)
    ceiling = min(100.0, sum(float(load) for load in loads))
    opened = float(gate_open)
    slack = 0.5 * (10 ** -max(map(decimals, loads)) + 10 ** -decimals(gate_open))
    excess = round(opened - ceiling, places)
    excesses[path] = excess
    margins[path] = round(opened - floor, places)
    print(f"{path:52s} {','.join(groups):16s} {ceiling:7.{places}f} {opened:7.{places}f} {excess:+7.{places}f}")
    if opened < floor - slack:
        failures.append(f"{path} open {opened:.{places}f} %, below the {floor:.{places}f} % on which "
                        f"{' or '.join(groups)} loads")
    elif excess > TOLERANCE:
        failures.append(f"{path} open {opened:.{places}f} %, {excess:.{places}f} points over the "
                        f"{ceiling:.{places}f} % load of {' and '.join(groups)} (tolerance {TOLERANCE:.1f})")
    elif opened >= 100.0 and ceiling < 100.0:
        failures.append(f"{path} open {opened:.{places}f} %, on every edge, while {' and '.join(groups)} "
                        f"{'load' if len(groups) > 1 else 'loads'} on {ceiling:.{places}f} %")

for failure in failures:
    print(f"FAIL gate_share {failure}")
if excesses:
    largest = max(excesses.values())
    smallest = min(margins.values())
    widest = [path for path, excess in excesses.items() if excess == largest]
    print(f"NOTE largest excess {largest:+.3f} points ({', '.join(widest)})")
    print(f"NOTE smallest margin above the load {smallest:+.3f} points, "
          f"{sum(margin == smallest for margin in margins.values())} of {len(margins)} gates")
window = measured["holding"][0]
print(f"{'FAIL' if failures else 'PASS'} gate_share {len(GATES)} fine gates over {window[0]} to {window[1]} ns, "
      f"{len(failures)} {'failure' if len(failures) == 1 else 'failures'}, "
      f"tolerance {TOLERANCE:.1f} points over the load share")
sys.exit(1 if failures else 0)
