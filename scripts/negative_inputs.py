#!/usr/bin/env python3
"""Deliberately bad copies of layout files, for the negative tests of the checks."""

import re
import sys


def swap_scan_inputs(source, target):
    # the first scan flop and one a thousand flops later, most likely on another chain
    text = open(source).read()
    flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    if len(flops) < 1001:
        sys.exit(f"{source}: {len(flops)} scan flops")
    first, second = flops[0], flops[1000]
    pins = [re.search(r"\.SI\(([^()]*)\)", flop[2]) for flop in (first, second)]
    if not all(pins):
        sys.exit("a scan flop without SI")
    edits = [(first.start(2) + pins[0].start(1), first.start(2) + pins[0].end(1), pins[1][1]),
             (second.start(2) + pins[1].start(1), second.start(2) + pins[1].end(1), pins[0][1])]
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(target, "w").write(text)
    print(f"swapped SI of {first[1]} ({pins[0][1]}) and {second[1]} ({pins[1][1]})")


def bypass_gate(source, target, instance):
    # the gate becomes a buffer from its clock input to its output
    text = open(source).read()
    pattern = r"\bICG\w+\s+" + re.escape("\\" + instance) + r"\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"{source}: no clock gate {instance}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[1]))
    buffer = f"BUFx2_ASAP7_75t_R \\{instance} (.A({pins['CLK']}),\n    .Y({pins['GCLK']}));"
    open(target, "w").write(text[:match.start()] + buffer + text[match.end():])
    print(f"bypassed {instance}: {pins['CLK']} now drives {pins['GCLK']}")


def raise_slvt(source, target, share):
    # rename LVT and RVT cells to their SLVT twins until the share is reached
    text = open(source).read()
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
    cells = re.findall(r"^\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(SL|L|R)\b", section[0], re.M)
    wanted = int(share / 100.0 * len(cells)) + 1 - cells.count("SL")
    renamed = 0

    def rename(match):
        nonlocal renamed
        if renamed >= wanted:
            return match[0]
        renamed += 1
        return match[1] + "_ASAP7_75t_SL" + match[3]

    body = re.sub(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_(L|R)(\s)", rename, section[0], flags=re.M)
    open(target, "w").write(text[:section.start()] + body + text[section.end():])
    print(f"renamed {renamed} of {len(cells)} standard cells to SLVT")


def raise_wire(source, target):
    # the first M7 segment of a signal net goes up to M8
    text = open(source).read()
    section = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{source}: no NETS section")
    match = re.search(r"(\+ ROUTED|\bNEW) M7 ", section[0])
    if not match:
        sys.exit(f"{source}: no signal wire on M7")
    start = section.start() + match.start()
    end = section.start() + match.end()
    open(target, "w").write(text[:start] + match[1] + " M8 " + text[end:])
    net = re.findall(r"^\s*-\s+(\S+)", section[0][:match.start()], re.M)[-1]
    print(f"moved an M7 wire of net {net} to M8")


command = sys.argv[1] if len(sys.argv) > 1 else ""
if command == "chain" and len(sys.argv) == 4:
    swap_scan_inputs(*sys.argv[2:])
elif command == "gate" and len(sys.argv) == 5:
    bypass_gate(*sys.argv[2:])
elif command == "slvt" and len(sys.argv) == 5:
    raise_slvt(sys.argv[2], sys.argv[3], float(sys.argv[4]))
elif command == "wire" and len(sys.argv) == 4:
    raise_wire(*sys.argv[2:])
else:
    sys.exit("usage: negative_inputs.py chain NETLIST OUT | gate NETLIST OUT INSTANCE | slvt DEF OUT PERCENT | wire DEF OUT")
