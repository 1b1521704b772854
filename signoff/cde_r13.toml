# Lintonite-CDE sign-off: release 1.3, release 1.2's netlist and grid laid out again with a clock tree built for power

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
name = "cde-r13"
design = "frozen/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views/release_1.3"
flow_variant = "r13"
release = "1.3"
rtl_faults = "tests/faults/frozen"
layout_faults = "tests/faults/frozen"
floorplan_faults = "tests/faults"

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/results/asap7/cde/r13/6_final.def"
gds = "build/flow/results/asap7/cde/r13/6_final.gds"

# The netlist's function, the ports, the pins, their order and the outline
# are those of release 1.2. The cells, their places and the clock tree are
# new, and the scan chains follow the new tree's leaves, so a reordered chain
# joins other QN and SI pins and logic is not kept.
[frozen]
start = "build/flow/results/asap7/cde/r12/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A core utilization that differs from release 1.2's changes the outline and
# moves the pins, and the frozen check must fail on it. The copy builds
# release 1.3 from the synthesized netlist.
[[fault]]
name = "r13_core_utilization"
patch = "tests/faults/r13_core_utilization.patch"
build = "make layout RELEASE=1.3 THREADS=4 -o build/flow/synth/cde.v"
fails = "frozen"
needs = ["build/flow/synth/cde.v", "build/flow/results/asap7/cde/r12/6_final.def"]
