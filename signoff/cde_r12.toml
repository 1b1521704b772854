# Lintonite-CDE sign-off: release 1.2, laid out again from the same netlist with its own clock tree and grid

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
name = "cde-r12"
design = "frozen/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views/release_1.2"
flow_variant = "r12"
release = "1.2"
rtl_faults = "tests/faults/frozen"
layout_faults = "tests/faults/frozen"
floorplan_faults = "tests/faults"

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/results/asap7/cde/r12/6_final.def"
gds = "build/flow/results/asap7/cde/r12/6_final.gds"

# The netlist's function, the ports, the pins, their order and the outline
# are those of release 1.1. Its cells, their places and the clock tree are
# new, and so is the scan order, which follows the new tree's leaves: a
# reordered chain joins other QN and SI pins, so logic is not kept.
[frozen]
start = "build/flow/results/asap7/cde/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A pin margin that differs from release 1.1's moves every pin, and the
# frozen check must fail on it. The copy builds release 1.2 from the
# synthesized netlist.
[[fault]]
name = "r12_pin_margin"
patch = "tests/faults/r12_pin_margin.patch"
build = "make layout RELEASE=1.2 THREADS=4 -o build/flow/synth/cde.v"
fails = "frozen"
needs = ["build/flow/synth/cde.v", "build/flow/results/asap7/cde/eco/6_final.def"]
