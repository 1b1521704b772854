#!/usr/bin/env python3
"""Netlist of two copies of the block, each pin on a top port of its own."""

import argparse
import re

COPIES = ("lower", "upper")


def lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(path).read(), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins[name] = {"INPUT": "input", "OUTPUT": "output"}.get(direction[1] if direction else "", "inout")
    return pins


def ports(pins):
    # bits grouped into buses, as the block's netlist has them
    grouped = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit[1], int(bit[2])) if bit else (name, None)
        entry = grouped.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)
    return {base: (entry["direction"], max(entry["bits"]) + 1 if entry["bits"] else 0)
            for base, entry in sorted(grouped.items())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("netlist")
    args = parser.parse_args()

    block_ports = ports(lef_pins(args.lef))
    if not block_ports:
        raise SystemExit(f"{args.lef}: no signal pins")

    # The clocks too have a port for each copy, so that each port's driver
    # sees one block, as in the flat run.
    declarations, names = [], []
    for base, (direction, width) in block_ports.items():
        for copy in COPIES:
            names.append(f"{copy}_{base}")
            declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{copy}_{base};")
    lines = [f"module cde_pair ({', '.join(names)});"] + declarations
    for copy in COPIES:
        connections = [f".{base}({copy}_{base})" for base in block_ports]
        lines.append(f"  cde u_{copy} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(args.netlist, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.netlist}: two copies of cde, {len(block_ports)} ports each")


if __name__ == "__main__":
    main()
