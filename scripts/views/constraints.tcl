# One mode's constraints, resolved on the routed clock tree at both corners

define_corners slow fast
foreach library $::env(CDE_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(CDE_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(CDE_DB)
read_spef -corner slow $::env(CDE_SLOW_SPEF)
read_spef -corner fast $::env(CDE_FAST_SPEF)

# The port delays follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)
write_sdc -digits 3 $::env(CDE_OUT)
