#!/usr/bin/env python3
"""Abstract check: two copies of the block placed, routed and timed from the hand-off views."""

import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
COPIES = ("lower", "upper")
CONDITIONS = ("ideal", "driven")
failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    if not ok:
        failures += 1


def run_router(script, log, **variables):
    command = os.environ.get("CDE_PNR")
    if not command:
        raise SystemExit("FAIL abstract CDE_PNR, the router's command, is not set")
    environment = dict(os.environ, **{f"CDE_{key.upper()}": str(value) for key, value in variables.items()})
    try:
        with open(log, "w") as out:
            status = subprocess.run(shlex.split(command) + [str(script)], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=1800).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return status, Path(log).read_text()


def number(text):
    # a port without any timed path reads INF
    return math.inf if text.upper() in ("INF", "1E+30") else float(text)


def read_figures(path):
    # {condition: {"reference": {clock: ...}, "insertion": {clock: ...}, "ports": {port: ...}}}
    figures = {condition: {"reference": {}, "insertion": {}, "ports": {}} for condition in CONDITIONS}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "corner":
            continue
        if len(fields) < 4 or fields[0] not in ("reference", "insertion", "port") or fields[1] not in CONDITIONS:
            raise SystemExit(f"FAIL abstract {path}: unparsed line '{line}'")
        kind, condition, name = fields[:3]
        if kind == "reference":
            figures[condition]["reference"][name] = {"late": float(fields[5]), "early": float(fields[7])}
        elif kind == "insertion":
            figures[condition]["insertion"][name] = dict(zip(fields[3::2], map(float, fields[4::2])))
        else:
            figures[condition]["ports"][name] = {"direction": fields[3],
                                                 **{key: number(value) for key, value in zip(fields[4::2], fields[5::2])}}
    for condition, found in figures.items():
        if not found["ports"] or not found["reference"] or not found["insertion"]:
            raise SystemExit(f"FAIL abstract {path}: no {condition} ports, reference clocks or insertion delays")
    return figures


def read_model(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "port":
            raise SystemExit(f"FAIL abstract {path}: unparsed line '{line}'")
        ports[fields[1]] = {key: number(value) for key, value in zip(fields[3::2], fields[4::2])}
    return ports


def port_clocks(sdc):
    # the clock of each port's delay, as the block's constraints give it
    pattern = r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$"
    return {port: clock for clock, port in re.findall(pattern, Path(sdc).read_text(), re.M)}


def derates(sdc):
    found = dict(re.findall(r"^set_timing_derate -(early|late) ([\d.]+)$", Path(sdc).read_text(), re.M))
    if set(found) != {"early", "late"}:
        raise SystemExit(f"FAIL abstract {sdc}: no design-wide early and late derate")
    return found


def driver(sdc, limits):
    # the block's driving cell, which must be the one that the limits name
    match = re.search(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", Path(sdc).read_text(), re.M)
    named = {port.get("driver") for port in tomllib.loads(Path(limits).read_text())["timing"]["port"]} - {None}
    if not match or {match[1]} != named:
        raise SystemExit(f"FAIL abstract the driving cell of {sdc} is not the one of {limits} ({', '.join(named)})")
    return match[1], match[2]


def budgets(limits):
    table = tomllib.loads(Path(limits).read_text())
    clocks = {}
    for clock in table["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]):
            hold, setup = clock["uncertainty_ns"]
            for name in clock["name"]:
                clocks[name] = {"period": clock["period_ns"] * 1000, "setup": setup * 1000, "hold": hold * 1000}
    ports, load = [], None
    for port in table["timing"]["port"]:
        if "func" not in port.get("modes", ["func"]):
            continue
        load = port.get("load_ff", load)
        for kind in ("input", "output"):
            if f"{kind}_ns" in port:
                low, high = port[f"{kind}_ns"]
                ports.append((port["name"], kind, low * 1000, high * 1000))
    if not clocks or not ports or load is None:
        raise SystemExit(f"FAIL abstract {limits}: no func clocks, port budgets or load")
    return clocks, ports, load


def budget_of(name, direction, ports):
    for patterns, kind, low, high in ports:
        if kind == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return low, high
    return None


def top_constraints(path, clocks, compared, reference, derate, load, drive):
    lines = []
    for name, clock in clocks.items():
        sources = " ".join(f"{copy}_{name}" for copy in COPIES)
        lines += [f"create_clock -name {name} -period {clock['period']:g} [get_ports {{{sources}}}]",
                  f"set_clock_uncertainty -setup {clock['setup']:g} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']:g} [get_clocks {name}]"]
    # The model's delay arcs are nominal and take the top's on-chip variation,
    # while its setup and hold tables already hold the block's derated paths.
    lines += [f"set_timing_derate -early {derate['early']} -cell_delay",
              f"set_timing_derate -late {derate['late']} -cell_delay"]
    # The block's port delays count from a register's clock arrival, so the
    # top adds that arrival to each budget.
    for port, (direction, clock, low, high) in sorted(compared.items()):
        late, early = reference[clock]["late"], reference[clock]["early"]
        targets = "{" + " ".join("{" + f"{copy}_{port}" + "}" for copy in COPIES) + "}"
        if direction == "input":
            lines += [f"set_input_delay -clock {clock} -max {high + late:.3f} [get_ports {targets}]",
                      f"set_input_delay -clock {clock} -min {low + early:.3f} [get_ports {targets}]"]
        else:
            lines += [f"set_output_delay -clock {clock} -max {high - early:.3f} [get_ports {targets}]",
                      f"set_output_delay -clock {clock} -min {low - late:.3f} [get_ports {targets}]"]
    if drive:
        cell, pin = drive
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} -input_transition_rise 0 "
                     f"-input_transition_fall 0 [all_inputs]")
    lines += [f"set_load {load:g} [all_inputs]", f"set_load {load:g} [all_outputs]"]
    Path(path).write_text("\n".join(lines) + "\n")


def latencies(log):
    # report_clock_latency: the 'latency' line under each clock's rise and fall
    found, clock, edge = {}, None, None
    for line in log.splitlines():
        if match := re.match(r"^Clock (\S+)$", line):
            clock = match[1]
        elif match := re.match(r"^(rise|fall) -> \1$", line):
            edge = match[1]
        elif match := re.match(r"^\s*([-\d.]+)\s+([-\d.]+) latency$", line):
            found[(clock, edge)] = (float(match[1]), float(match[2]))
    return found


FIGURE_NAMES = {"slack_max": "setup slack", "slack_min": "hold slack", "arrival_max": "clock-to-output max",
                "arrival_min": "clock-to-output min"}


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_condition(corner, condition, flat, libraries, netlist, constraints, tolerance, work):
    clocks, compared, derate, load, drive = constraints
    top_sdc = work / f"top_{corner}_{condition}.sdc"
    top_constraints(top_sdc, clocks, compared, flat["reference"], derate, load,
                    drive if condition == "driven" else None)
    model_path = work / f"model_{corner}_{condition}.txt"
    model_path.unlink(missing_ok=True)
    log_path = work / f"timing_{corner}_{condition}.log"
    status, log = run_router(SCRIPTS / "abstract_timing.tcl", log_path, libs=" ".join(map(str, libraries)),
                             top_netlist=netlist, top_sdc=top_sdc, figures=model_path)
    name = f"{corner}_{condition}"
    if status != 0 or not model_path.exists():
        result(False, f"{name}_timing", f"the timer stopped with exit code {status} ({log_path})")
        return
    model = read_model(model_path)
    # largest model minus flat by figure, with its sign and port
    largest = {}

    def note_difference(figure, difference, where):
        if abs(difference) > abs(largest.get(figure, (0.0, ""))[0]) or figure not in largest:
            largest[figure] = (difference, where)

    # clock insertion delay, both without derates
    found = latencies(log)
    for clock in clocks:
        reference = flat["insertion"].get(clock)
        for edge in ("rise", "fall"):
            if reference is None or (clock, edge) not in found:
                result(False, f"{name}_insertion_{clock}_{edge}", "missing from the model's or the flat figures")
                continue
            low, high = found[(clock, edge)]
            difference = max(abs(low - reference[f"min_{edge}"]), abs(high - reference[f"max_{edge}"]))
            note_difference("insertion delay", difference, f"{clock} {edge}")
            result(difference <= tolerance, f"{name}_insertion_{clock}_{edge}",
                   f"model {low:.1f} to {high:.1f} ps, flat {reference[f'min_{edge}']:.1f} to "
                   f"{reference[f'max_{edge}']:.1f} ps, {difference:.2f} ps apart (tolerance {tolerance:g} ps)")

    # Inputs are judged by their setup and hold slack, outputs by their
    # clock-to-output: an output's flat slack against the reference register
    # also takes back the pessimism of the clock path that the two share,
    # which no model can know. The budgets hold under the driven condition.
    groups = {}
    for port, (direction, clock, low, high) in compared.items():
        theirs_all = flat["ports"][port]
        group = groups.setdefault(group_of(port), {"ports": 0, "open": 0, "worst": 0.0, "misses": [],
                                                   "model": {}, "flat": {}, "direction": direction})
        group["ports"] += 1
        keys = ["slack_max", "slack_min"] if direction == "input" else ["arrival_max", "arrival_min"]
        for copy in COPIES:
            ours_all = model.get(f"{copy}_{port}")
            if ours_all is None:
                group["misses"].append(f"{copy}_{port} missing from the model's timing")
                continue
            for key in keys:
                ours, theirs = ours_all[key], theirs_all[key]
                if math.isinf(ours) and math.isinf(theirs):
                    if copy == COPIES[0] and key == keys[0]:
                        group["open"] += 1
                    continue
                if math.isinf(ours) or math.isinf(theirs):
                    group["misses"].append(f"{copy}_{port} {key}: no timed path in the "
                                           f"{'model' if math.isinf(ours) else 'flat run'}")
                    continue
                group["worst"] = max(group["worst"], abs(ours - theirs))
                note_difference(FIGURE_NAMES[key], ours - theirs, port)
                if abs(ours - theirs) > tolerance:
                    group["misses"].append(f"{copy}_{port} {key} model {ours:.2f} ps, flat {theirs:.2f} ps")
            for key in ("slack_max", "slack_min", "arrival_max", "arrival_min"):
                if key not in ours_all or math.isinf(ours_all[key]):
                    continue
                pick = max if key == "arrival_max" else min
                group["model"][key] = pick(group["model"].get(key, ours_all[key]), ours_all[key])
                group["flat"][key] = pick(group["flat"].get(key, theirs_all[key]), theirs_all[key])
                if condition == "driven" and key.startswith("slack") and ours_all[key] < 0:
                    group["misses"].append(f"{copy}_{port} {key} {ours_all[key]:.2f} ps misses its budget")

    if largest:
        print(f"NOTE {name}: largest model minus flat: " + ", ".join(
            f"{figure} {difference:+.2f} ps ({where})" for figure, (difference, where) in sorted(largest.items())))

    for group_name, group in sorted(groups.items()):
        figures = [(label, key) for label, key in (("setup slack", "slack_max"), ("hold slack", "slack_min"),
                                                   ("clock-to-output max", "arrival_max"),
                                                   ("clock-to-output min", "arrival_min")) if key in group["model"]]
        shown = ", ".join(f"{label} {group['model'][key]:.1f} (flat {group['flat'][key]:.1f})" for label, key in figures)
        detail = (f"{group['ports']} {group['direction']}s, worst {shown or 'none'} ps, "
                  f"model within {group['worst']:.2f} ps of flat (tolerance {tolerance:g} ps)")
        if group["open"]:
            detail += f", {group['open']} without a timed path in both"
        result(not group["misses"], f"{name}_{group_name}", detail)
        for miss in group["misses"][:10]:
            print(f"FAIL {name}_{group_name} {miss}")
        if len(group["misses"]) > 10:
            print(f"FAIL {name}_{group_name} and {len(group['misses']) - 10} more")


def check_corner(corner, libraries, flat_path, netlist, sdc, limits, tolerances, work):
    figures = read_figures(flat_path)
    clocks, port_budgets, load = budgets(limits)
    delays = port_clocks(sdc)

    compared, skipped = {}, []
    for port, flat in figures["driven"]["ports"].items():
        budget = budget_of(port, flat["direction"], port_budgets)
        if budget is None or port not in delays:
            skipped.append(port)
            continue
        compared[port] = (flat["direction"], delays[port], *budget)
    if not compared:
        result(False, f"{corner}_ports", "no port has both a budget and a delay in the constraints")
        return
    print(f"NOTE {corner}: {len(compared)} ports compared; without a func budget or a port delay, "
          f"so not compared: {', '.join(sorted({group_of(port) for port in skipped}))}")

    constraints = (clocks, compared, derates(sdc), load, driver(sdc, limits))
    for condition, tolerance in zip(CONDITIONS, tolerances):
        check_condition(corner, condition, figures[condition], libraries, netlist, constraints, tolerance, work)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--cells", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="library of the driving cell")
    parser.add_argument("--flat", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--sdc", required=True, help="the block's func constraints, as handed off")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", nargs=2, type=float, default=[1.0, 10.0], metavar=("IDEAL", "DRIVEN"),
                        help="ps, with ideal inputs and behind the block's driving cell")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.lef, args.sdc, args.limits] + [path for _, path in args.lib + args.cells + args.flat]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        result(False, "abstract_inputs", f"missing: {', '.join(missing)} (make views writes them)")
        sys.exit(1)

    netlist = work / "cde_pair.v"
    subprocess.run([sys.executable, str(SCRIPTS / "top_netlist.py"), args.lef, str(netlist)], check=True)

    global failures
    status, log = run_router(SCRIPTS / "abstract_place.tcl", work / "place.log",
                             lef=Path(args.lef).resolve(), top_netlist=netlist, work=work)
    lines = [line for line in log.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    print("\n".join(lines))
    failures += sum(line.startswith("FAIL") for line in lines)
    if status != 0 and not any(line.startswith("FAIL") for line in lines):
        result(False, "abstract_place", f"the router stopped with exit code {status} ({work}/place.log)")
    elif not lines:
        result(False, "abstract_place", f"no result lines in {work}/place.log")

    flats, cells = dict(args.flat), dict(args.cells)
    for corner, lib in args.lib:
        if corner not in flats or corner not in cells:
            result(False, f"{corner}_timing", "no flat figures or no cell library for this corner")
            continue
        check_corner(corner, [Path(lib).resolve(), Path(cells[corner]).resolve()], flats[corner], netlist,
                     args.sdc, args.limits, args.tolerance, work)

    if failures:
        print(f"abstract check: {failures} failures")
        sys.exit(1)
    print("abstract check: every figure within tolerance")


if __name__ == "__main__":
    main()
