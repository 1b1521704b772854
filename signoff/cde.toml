# Lintonite-CDE sign-off: release 1.0, the routed layout before the supply ECO

include = ["signoff/cde.limits.toml", "signoff/cde_modes.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply.toml"]
design = "frozen/design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views/release_1.1"
flow_variant = "base"
release = "1.0"
rtl_faults = "tests/faults/frozen"
layout_faults = "tests/faults/frozen"
floorplan_faults = "tests/faults"

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/results/asap7/cde/base/6_final.def"
gds = "build/flow/results/asap7/cde/base/6_final.gds"
