#!/usr/bin/env python3
"""Simulation copy of the kit's cell models for every threshold voltage."""

import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

# The kit ships RVT models only. The L and SL cells behave the same, so each
# model is repeated under their names. The UDPs are guarded by `ifdef, so the
# repeats define them once.
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
if len(files) < 6:
    sys.exit(f"FAIL kit_models: {len(files)} model files in {source}")
text = "\n".join(path.read_text() for path in files)

# Zero-delay copies: the specify blocks and the gates that only feed their
# conditions go. A timing check's delayed input then becomes a plain copy of
# the pin, as it would with the checks off.
text = re.sub(r"\t// Additional timing wires.*?(?=\tspecify)", "", text, flags=re.S)
text = re.sub(r"\tspecify\n.*?\tendspecify\n", "", text, flags=re.S)
text = text.replace("\t// Timing\n", "")


def copy_delayed(match):
    names = re.findall(r"delayed_(\w+)", match[0])
    return match[0] + "".join(f"\tassign delayed_{name} = {name};\n" for name in names)


text = re.sub(r"^\twire delayed_(?!\w*__bar).*\n", copy_delayed, text, flags=re.M)

# Storage cells get 10 ps from clock to output. With none, a flop whose clock
# passes a gate or buffer a few delta cycles later can take its neighbour's new
# value at the same edge, which would shorten a scan chain in simulation.
text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)

with target.open("w") as out:
    for suffix in ("R", "L", "SL"):
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        out.write("\n")
