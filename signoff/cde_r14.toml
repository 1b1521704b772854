# Lintonite-CDE sign-off: release 1.4, release 1.3's routed layout after the functional ECO of the bank enables

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
name = "cde-r14"
design = "build/eco_r14/design.json"

# committed views, the release that the faults build, the flow variant of
# its placement and the fault patches that match its RTL
[vars]
views = "views/release_1.4"
release = "1.4"
flow_variant = "r13"
rtl_faults = "tests/faults/release_1.4"
layout_faults = "tests/faults/frozen"
floorplan_faults = "tests/faults"

# The ECO's layout is compared with the synthesis of release 1.4's RTL.
[files]
synth = "build/flow/synth_r14/cde.v"
def = "build/flow/results/asap7/cde/r14/6_final.def"
gds = "build/flow/results/asap7/cde/r14/6_final.gds"

# Every cell of release 1.3 keeps its place and the clock tree is untouched.
# The ECO adds gates and no register, so the tree's sinks stay as they were.
# The netlist and its logic change by design. The eight filler cells that
# give way to the new cells need no exception, since the check passes over
# fill.
[frozen]
start = "build/flow/results/asap7/cde/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# An ECO stage that moves one cell of release 1.3 (here the bank enable
# register of lag bank 0, onto free sites nearby) must fail the frozen check.
[[fault]]
name = "r14_moved_register"
patch = "tests/faults/r14_moved_register.patch"
build = "make build/flow/results/asap7/cde/r14/6_final.def THREADS=4 -o build/flow/results/asap7/cde/r13/6_final.def"
fails = "frozen"
needs = ["build/flow/results/asap7/cde/r13/6_final.odb", "build/flow/results/asap7/cde/r13/6_final.sdc", "build/flow/results/asap7/cde/r13/6_final.def"]
