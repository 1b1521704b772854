# Lintonite-CDE sign-off: release 1.5, release 1.4's RTL with fine clock gates laid out again on release 1.4's floorplan

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
name = "cde-r15"
design = "release_1.5/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views/release_1.5"
flow_variant = "r15"
release = "1.5"
rtl_faults = "tests/faults"
layout_faults = "tests/faults"
floorplan_faults = "tests/faults/release_1.5"

[files]
synth = "build/flow/synth_r15/cde.v"
def = "build/flow/results/asap7/cde/r15eco/6_final.def"
gds = "build/flow/results/asap7/cde/r15eco/6_final.gds"

# The ports, the pins, their order and the outline are those of release 1.4.
# The netlist has new clock gates, and the cells, their places, the clock
# tree and the scan chains are new, so placement, clock_tree and logic are
# not kept.
[frozen]
start = "build/flow/results/asap7/cde/r14/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A core size other than release 1.4's changes the outline and moves the
# pins, and the frozen check must fail on it. The copy builds release 1.5
# from the synthesized netlist.
[[fault]]
name = "r15_core_size"
patch = "tests/faults/r15_core_size.patch"
build = "make layout RELEASE=1.5 THREADS=4 -o build/flow/synth_r15/cde.v"
fails = "frozen"
needs = ["build/flow/synth_r15/cde.v", "build/flow/results/asap7/cde/r14/6_final.def"]

# A fine gate that closes on edges where its registers load must fail the
# bench: here the sweep start gate misses the sweep starts, and the RTL's
# assertion on start_pipe fires at the first one.
[[fault]]
name = "r15_start_gate_narrowed"
patch = "tests/faults/r15_start_gate_narrowed.patch"
fails = "bench:run/test=workload,seed=1"

# The result registers written on the clearing edge of the arm that follows
# a pass stopped in the cycle before its end: the stopped_results run must
# read the stopped pass's results where the last normal pass's belong.
[[fault]]
name = "stopped_pass_results"
patch = "tests/faults/stopped_pass_results.patch"
fails = "bench:run/test=stopped_results,seed=17"
