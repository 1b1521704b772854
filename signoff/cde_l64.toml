# Lintonite-CDE sign-off: release 2.0, the 64-lane derivative at 1.0625 GHz on an outline of its own

include = ["signoff/cde_l64.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply_l64.toml"]
name = "cde-l64"
design = "release_2.0/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL, which is the 64-lane copy under build/l64
[vars]
views = "views/release_2.0"
flow_variant = "r20"
release = "2.0"
rtl_faults = "tests/faults/release_2.0"
layout_faults = "tests/faults"
floorplan_faults = "tests/faults"

[files]
synth = "build/flow/synth_r20/cde.v"
def = "build/flow/results/asap7/cde/r20eco/6_final.def"
gds = "build/flow/results/asap7/cde/r20eco/6_final.gds"

# The ports and their order along each edge are those of release 1.5, so
# that a chip top wires the derivative the same way. The outline is larger,
# so the pins stand at new places along the longer edges.
[frozen]
start = "build/flow/results/asap7/cde/r15eco/6_final.def"
keep = ["ports", "pin_order"]

# The derivative's sources with the top's default back at 32 lanes: the
# bench then reports 32 lanes and 1,024-cycle sweeps, which the goals
# bench_lanes and bench_sweep_cycles reject, and the 64-lane netlist no
# longer matches the RTL. The goals cannot be named as a fault's check, so
# the RTL check stands for them here.
[[fault]]
name = "l64_lanes_default_32"
patch = "tests/faults/release_2.0/l64_lanes_default_32.patch"
fails = "rtl"

# Two neighbouring status pins swapped in the pin script
[[fault]]
name = "l64_status_pins_swapped"
patch = "tests/faults/l64_status_pins_swapped.patch"
build = "make layout RELEASE=2.0 THREADS=4 -o build/flow/synth_r20/cde.v"
fails = "frozen"
needs = ["build/flow/synth_r20/cde.v"]

# A lag bank written two cycles after its read: at 64 lanes every bank is
# accessed in every cycle, so the sign-off's own workload run meets the
# clash.
[[fault]]
name = "l64_lag_write_two_after_read"
patch = "tests/faults/release_2.0/s3_lag_write_two_after_read.patch"
fails = "bench:run/test=workload,seed=1"

# The result registers written on the clearing edge of the arm that follows
# a pass stopped in the cycle before its end: the stopped_results run must
# read the stopped pass's results where the last normal pass's belong.
[[fault]]
name = "stopped_pass_results"
patch = "tests/faults/release_2.0/stopped_pass_results.patch"
fails = "bench:run/test=stopped_results,seed=17"
