# Worst setup or hold paths of one mode at one corner, for the run records
#
# CDE_DB, CDE_LIBS, CDE_SPEF and CDE_SDC name the layout, the corner's Liberty
# files, its parasitics and the mode's constraints; CDE_DELAY is max or min.

read_db $::env(CDE_DB)
foreach lib $::env(CDE_LIBS) {
  read_liberty $lib
}
read_spef $::env(CDE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)

report_checks -path_delay $::env(CDE_DELAY) -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
