# Standard-cell and macro power at the typical corner from one activity file
#
# CDE_DB, CDE_SDC and CDE_VCD name the database, its constraints and the
# activity, CDE_SCOPE the design's scope in the activity file and CDE_WORK a
# scratch folder. CDE_SPEF, if set, replaces the placement estimate.

foreach name {CDE_DB CDE_SDC CDE_VCD} {
  if {![file isfile $::env($name)]} {
    puts "POWER FAIL $name $::env($name) is missing"
    exit 1
  }
}

set library_corner TT
set sdc_copy [file join $::env(CDE_WORK) [file rootname [file tail $::env(CDE_VCD)]].sdc]
source [file join [file dirname [file normalize [info script]]] corner_design.tcl]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CDE_SPEF)] && $::env(CDE_SPEF) ne ""} {
  read_spef $::env(CDE_SPEF)
  set parasitics SPEF
} else {
  estimate_parasitics -placement
  set parasitics placement
}

read_vcd -scope $::env(CDE_SCOPE) $::env(CDE_VCD)
report_activity_annotation
report_power

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::cmd_corner]]
if {[llength $power] != 24} {
  puts "POWER FAIL [llength $power] figures from design_power"
  exit 1
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
puts [format "POWER cells_w %.6e macro_w %.6e total_w %.6e parasitics %s" [expr {$total - $macro - $pad}] $macro $total $parasitics]
