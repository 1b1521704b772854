# Timing repair after the clock tree (POST_CTS_TCL)
#
# The port delays count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again first.

set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
