# Func and shift modes, each at both corners, for the repairs after the clock tree
#
# The first set_mode renames the default mode and drops its constraints, so
# the func constraints are read again into it. The shift scenes take the same
# libraries as the func corners.

set_mode func
read_sdc $::env(CDE_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(CDE_SHIFT_SDC)
set_mode func
puts "Timing scenes: [lmap scene [get_scenes] {get_name $scene}]"
