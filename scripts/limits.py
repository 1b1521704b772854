#!/usr/bin/env python3
"""Print one figure of a limits file for make: the core clock period or the SRAM currents."""
import sys
import tomllib

limits = tomllib.load(open(sys.argv[1], "rb"))
figure = sys.argv[2]

if figure in ("period_ns", "period_ps"):
    clock = next(entry for entry in limits["timing"]["clock"] if "clk" in entry["name"])
    period = clock["period_ns"]
    print(f"{period:g}" if figure == "period_ns" else f"{period * 1000:g}")
elif figure == "macro_mw":
    print(" ".join(f"{name} {mw:g}" for name, mw in limits["power"]["macro_mw"].items()))
else:
    sys.exit(f"unknown figure {figure}")
