#!/usr/bin/env python3
"""Share of flops whose clock passes a clock gate, traced in a layout netlist."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist

LIMIT = 85.0

if len(sys.argv) != 2 or not pathlib.Path(sys.argv[1]).is_file():
    print(f"FAIL gate_coverage no netlist: {sys.argv[1:]}")
    sys.exit(1)
netlist = Netlist(sys.argv[1])

flops = [name for name, cell in netlist.cells.items() if re.match(r"(DFF|SDF)", cell)]
if not flops:
    print(f"FAIL gate_coverage no flops in {sys.argv[1]}")
    sys.exit(1)

# clock source of each net, through buffers and inverters
source = {}


def clock_source(net):
    path = []
    while net not in source:
        path.append(net)
        net = netlist.aliases.get(net, net)
        if net in netlist.inputs:
            result = f"port {net}"
            break
        if net not in netlist.driver:
            result = f"undriven {net}"
            break
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance]
        if cell.startswith("ICG") and pin == "GCLK":
            result = "gate"
            break
        if re.match(r"(BUF|INV|HB|CKINV)", cell) and "A" in netlist.pins[instance]:
            net = netlist.pins[instance]["A"]
            if net in path:
                result = f"loop at {instance}"
                break
            continue
        result = f"{cell} {instance}"
        break
    else:
        result = source[net]
    for step in path:
        source[step] = result
    return result


sources = {}
for flop in flops:
    net = netlist.pins[flop].get("CLK")
    found = clock_source(net) if net else "no CLK pin"
    sources.setdefault(found, []).append(flop)

gated = len(sources.get("gate", []))
share = 100.0 * gated / len(flops)
for found, members in sorted(sources.items(), key=lambda item: -len(item[1])):
    print(f"     {len(members):6d} flops clocked from {'a clock gate' if found == 'gate' else found}")
strange = [found for found in sources if found != "gate" and not found.startswith("port ")]
print(f"{'FAIL' if strange else 'PASS'} clock_trace {len(strange)} clock sources that are neither a gate nor a port"
      + (f", such as {strange[0]}" if strange else ""))
print(f"{'PASS' if share >= LIMIT and not strange else 'FAIL'} gate_coverage {share:.1f} % of {len(flops)} flops "
      f"behind a clock gate ({gated}), {LIMIT:.0f} % or more wanted")
sys.exit(0 if share >= LIMIT and not strange else 1)
