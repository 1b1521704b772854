# Lintonite-CDE sign-off: release 1.1, release 1.0's routed layout after the supply ECO

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
name = "cde-eco"
design = "frozen/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views/release_1.1"
flow_variant = "base"
release = "1.1"
rtl_faults = "tests/faults/frozen"
layout_faults = "tests/faults/frozen"
floorplan_faults = "tests/faults"

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/results/asap7/cde/eco/6_final.def"
gds = "build/flow/results/asap7/cde/eco/6_final.gds"

# The ECO adds supply metal only: cells, their places, the clock tree, the
# pins and the outline stay those of release 1.0.
[frozen]
start = "build/flow/results/asap7/cde/base/6_final.def"
keep = ["base_layers", "logic", "clock_tree", "pins", "pin_order", "outline", "placement", "netlist", "ports"]

# A cell swapped for another (its LVT twin) inside the ECO stage must fail
# the frozen check. The copy
# holds only the start files of the stage, so make takes them as they are.
[[fault]]
name = "eco_resized_cell"
patch = "tests/faults/eco_resized_cell.patch"
build = "make eco THREADS=4 -o build/flow/results/asap7/cde/base/6_final.def"
fails = "frozen"
needs = ["build/flow/results/asap7/cde/base/6_final.odb", "build/flow/results/asap7/cde/base/6_final.sdc"]
