# Two copies of the block timed by their Liberty model at one corner

# the model first, so that its units are the session's
foreach library $::env(CDE_LIBS) { read_liberty $library }
read_verilog $::env(CDE_TOP_NETLIST)
link_design cde_pair
read_sdc $::env(CDE_TOP_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(CDE_FIGURES) w]
proc worst {object kind} {
  set values [lmap edge {rise fall} {get_property $object ${kind}_$edge}]
  if {[string match arrival_max* $kind]} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    puts $figures [format "port %s input slack_max %s slack_min %s" $name \
      [get_property $port slack_max] [get_property $port slack_min]]
  } else {
    puts $figures [format "port %s output slack_max %s slack_min %s arrival_max %s arrival_min %s" $name \
      [get_property $port slack_max] [get_property $port slack_min] \
      [worst $port arrival_max] [worst $port arrival_min]]
  }
}
close $figures

# insertion delay behind the port's driver, without derates as in the flat figures
unset_timing_derate
report_clock_latency -include_internal_latency -digits 3
