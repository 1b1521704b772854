# Lintonite-CDE sign-off: release 1.6, the 1.25 GHz speed grade on release 1.5's outline, pins and ports

include = ["signoff/cde_1g25.limits.toml", "signoff/cde_modes_1g25.toml", "signoff/cde_design.toml", "signoff/cde_faults.toml", "signoff/cde_views.toml", "signoff/cde_supply_1g25.toml"]
name = "cde-1g25"
design = "design.json"

# committed views, the flow variant of the layout for the faults that rebuild
# placement, the release that the faults build and the fault patches that
# match its RTL
[vars]
views = "views"
flow_variant = "r16"
release = "1.6"
rtl_faults = "tests/faults"
layout_faults = "tests/faults"
floorplan_faults = "tests/faults/release_1.5"

[files]
synth = "build/flow/synth_r16/cde.v"
def = "build/flow/results/asap7/cde/r16eco/6_final.def"
gds = "build/flow/results/asap7/cde/r16eco/6_final.gds"

# The ports, the pins, their order and the outline are those of release 1.5,
# so that either grade takes the same place on the chip. The cells, their
# places, the clock tree and the scan chains are new.
[frozen]
start = "build/flow/results/asap7/cde/r15eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A core size other than release 1.5's changes the outline and moves the
# pins, and the frozen check must fail on it. Releases 1.5 and 1.6 share the
# setting, so the patch is release 1.5's. The copy builds release 1.6 from
# the synthesized netlist.
[[fault]]
name = "r16_core_size"
patch = "tests/faults/r15_core_size.patch"
build = "make layout RELEASE=1.6 THREADS=4 -o build/flow/synth_r16/cde.v"
fails = "frozen"
needs = ["build/flow/synth_r16/cde.v", "build/flow/results/asap7/cde/r15eco/6_final.def"]

# The result registers written on the clearing edge of the arm that follows
# a pass stopped in the cycle before its end: the stopped_results run must
# read the stopped pass's results where the last normal pass's belong. The
# sign-off's bench takes twelve runs at most, which release 1.6's list
# already has, so the run comes from make enable-check here.
[[fault]]
name = "stopped_pass_results"
patch = "tests/faults/stopped_pass_results.patch"
command = "make enable-check ENABLE_RUNS=stopped_results:17 RELEASE=1.6 -o build/eco_r14/design.json -o build/l64/source.stamp"
says = "stopped_results: PEAK_LAG after the re-arm that follows an abort"

# The correlator. Synthesis keeps every register bit, but names the bits of
# its product and group-sum arrays by element (product[lag][term][bit]),
# where the check's reading of the RTL names them by first index and bit
# (product[lag][16 * term + bit]). On run 045's layout of the same
# synthesized netlist the check paired them all the same. On run 046's it
# did not, and failed the 21 lag-sum registers that they feed. Nothing is
# retimed: the unit is listed as the check asks for registers that
# synthesis renamed and that it cannot pair. The equivalence job proves the
# placed netlist of run 046 equal to the RTL, and the equiv check the final
# netlist equal to the synthesized one.
[[retimed]]
registers = ["u_correlator.*"]
reason = "not retimed: synthesis names the product and group-sum bits by element and the check's RTL reading by first index and bit, and on run 046's layout the check did not pair them; the equivalence job proves the placed netlist equal to the RTL (run 046)"
