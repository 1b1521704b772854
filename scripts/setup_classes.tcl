# Worst setup path to each endpoint under a slack bound, one line each, for setup_classes.py
#
# CDE_DB and CDE_SDC name the database and its constraints, CDE_OUT the list
# written, CDE_SLACK_MAX the bound in ps and CDE_WORK a scratch folder. The
# slow corner is read. CDE_IDEAL=1 keeps the clocks ideal, for a database
# before the tree, and the parasitics are the placement estimate.

set library_corner SS
set sdc_copy [file join $::env(CDE_WORK) setup_classes.sdc]
source [file join [file dirname [file normalize [info script]]] corner_design.tcl]
if {[info exists ::env(CDE_IDEAL)] && $::env(CDE_IDEAL)} {
  unset_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# worst path to each endpoint: slack, data delay and cells from the launch
# register's clock pin (or the input port) to the endpoint
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $::env(CDE_SLACK_MAX) -sort_by_slack]

# and the worst path from each SRAM's read data and into each SRAM's inputs,
# whatever its slack
foreach instance [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $instance]
  lappend ends {*}[find_timing_paths -path_delay max -from [get_pins $name/rd_out*] -group_path_count 1]
  lappend ends {*}[find_timing_paths -path_delay max -to [get_pins -filter "direction == input" $name/*] \
                     -group_path_count 1]
}

set out [open $::env(CDE_OUT) w]
foreach end $ends {
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set cells {}
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_property $pin instance]]
    if {[lsearch -exact $cells $instance] < 0} { lappend cells $instance }
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  puts $out [format "%.1f %.1f %d %s %s" \
    [get_property $end slack] \
    [expr {[get_property $last arrival] - [get_property $first arrival]}] \
    [llength $cells] [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $out
puts "setup_classes: [llength $ends] endpoints under $::env(CDE_SLACK_MAX) ps"
