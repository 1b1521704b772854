#!/usr/bin/env python3
"""Register and clock power by unit, from the UNIT lines of power_split.tcl."""

import argparse
import pathlib
import sys

UNITS = ["u_capture", "u_ifft", "u_envelope", "u_history", "u_upper_queue", "u_correlator", "u_lag_accum",
         "u_peak", "u_sweep_ctrl", "u_regs", "u_cfg_port"]
ROWS = UNITS + ["outside", "network"]
REGISTER_FIELDS = ["flops", "reg_total_mw", "clock_edges_per_ns", "changes_per_ns", "unchanged_pct", "unannotated",
                   "constraint_clocked", "logic_cells", "logic_total_mw"]
FIELDS = {row: REGISTER_FIELDS + ["clock_total_mw"] for row in UNITS}
FIELDS["outside"] = REGISTER_FIELDS
FIELDS["network"] = ["clock_total_mw"]
SHARE_ACTIVITY = "load"


def fail(message):
    print(f"FAIL power_units {message}")
    sys.exit(1)


def read_rows(path, activity):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("FAIL "):
            fail(f"the {activity} split failed: {line}")
        fields = line.split()
        if len(fields) < 3 or fields[0] != "UNIT" or fields[1] != activity:
            continue
        if len(fields) % 2 == 0:
            fail(f"{path}: no value for every name in '{line}'")
        values = dict(zip(fields[3::2], fields[4::2]))
        for name, value in values.items():
            if value != "-":
                try:
                    values[name] = float(value)
                except ValueError:
                    fail(f"{path}: {name} is '{value}' in '{line}'")
        rows[fields[2]] = values
    if not rows:
        fail(f"no UNIT lines of the {activity} activity in {path}")
    missing = [row for row in ROWS if row not in rows]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    for row in ROWS:
        missing = [name for name in FIELDS[row] if name not in rows[row]]
        if missing:
            fail(f"{path}: no {', '.join(missing)} in the {row} row")
    return rows


def cell(values, name, width, digits=3):
    if name not in values:
        return f"{'-':>{width}}"
    value = values[name]
    if value == "-":
        return f"{'-':>{width}}"
    return f"{value:{width}.{digits}f}"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dir", required=True, help="folder of the <activity>_split.log files")
parser.add_argument("activities", nargs="+", help="activities in the order of the table, load among them")
arguments = parser.parse_args()
if SHARE_ACTIVITY not in arguments.activities:
    fail(f"no {SHARE_ACTIVITY} activity among {' '.join(arguments.activities)}")

logs = {activity: read_rows(pathlib.Path(arguments.dir) / f"{activity}_split.log", activity)
        for activity in arguments.activities}
share = logs[SHARE_ACTIVITY]

print(f"Register and clock power by unit in mW at TT, and the {SHARE_ACTIVITY} window's clock edges on which a "
      "register keeps its value")
print()
header = f"{'':<15} {'':>6}"
titles = f"{'unit':<15} {'flops':>6}"
for activity in arguments.activities:
    header += f" | {activity:<17}"
    titles += f" | {'registers':>9} {'clock':>7}"
header += f" | {SHARE_ACTIVITY}"
titles += f" | {'edges/ns':>9} {'changes/ns':>10} {'unchanged %':>11}"
print(header)
print(titles)

names = {"outside": "other registers", "network": "clock network"}
for row in ROWS:
    flops = f"{int(share[row]['flops'])}" if "flops" in share[row] else ""
    line = f"{names.get(row, row):<15} {flops:>6}"
    for activity in arguments.activities:
        values = logs[activity][row]
        line += f" | {cell(values, 'reg_total_mw', 9)} {cell(values, 'clock_total_mw', 7)}"
    if row != "network":
        line += f" | {cell(share[row], 'clock_edges_per_ns', 9)} {cell(share[row], 'changes_per_ns', 10)}" \
                f" {cell(share[row], 'unchanged_pct', 11, 1)}"
    print(line)

line = f"{'sum':<15} {'':>6}"
for activity in arguments.activities:
    rows = logs[activity].values()
    registers = sum(values.get("reg_total_mw", 0.0) for values in rows)
    clock = sum(values.get("clock_total_mw", 0.0) for values in rows)
    line += f" | {registers:9.3f} {clock:7.3f}"
print(line)

print()
unannotated = sum(share[row]["unannotated"] for row in UNITS + ["outside"])
clocked = sum(share[row]["constraint_clocked"] for row in UNITS + ["outside"])
print()
print(f"Other logic by unit in mW at TT (cells named after the unit; repair and port buffers and the top's gates are "
      "outside)")
print()
header = f"{'':<15} {'':>6}"
titles = f"{'unit':<15} {'cells':>6}"
for activity in arguments.activities:
    header += f" | {activity:>9}"
    titles += f" | {'logic':>9}"
print(header)
print(titles)
for row in UNITS + ["outside"]:
    title = "outside" if row == "outside" else row
    line = f"{title:<15} {int(share[row]['logic_cells']):>6}"
    for activity in arguments.activities:
        line += f" | {cell(logs[activity][row], 'logic_total_mw', 9)}"
    print(line)
line = f"{'sum':<15} {'':>6}"
for activity in arguments.activities:
    line += f" | {sum(logs[activity][row]['logic_total_mw'] for row in UNITS + ['outside']):9.3f}"
print(line)

print()
print(f"In the {SHARE_ACTIVITY} window {int(clocked)} registers on the ungated branches of clk and cfg_clk are "
      f"clocked at the constraints' rate, and {int(unannotated)} have no activity from the dump and are left out "
      "of the edges and changes.")
