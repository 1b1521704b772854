# Insertion delay and skew of clk at the flops and SRAMs, at one corner
#
# CDE_DB is the clock-tree or routed database, CDE_SDC its constraints and
# CDE_CORNER slow or fast. CDE_SPEF, if set, replaces the placement estimate,
# and CDE_PARASITICS=global_route takes the global route's.

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

set corner $::env(CDE_CORNER)
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  result 0 clock_report "unknown corner $corner"
  exit 1
}
foreach name {CDE_DB CDE_SDC} {
  if {![file isfile $::env($name)]} {
    result 0 clock_report "$name $::env($name) is missing"
    exit 1
  }
}

# libraries of the corner
set library_corner [dict get $corner_names $corner]
set sdc_copy [file join $::env(CDE_WORK) clock_report_$corner.sdc]
source [file join [file dirname [file normalize [info script]]] corner_design.tcl]

# Insertion delay is reported as built, without the on-chip variation derates.
unset_timing_derate

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CDE_SPEF)] && $::env(CDE_SPEF) ne ""} {
  read_spef $::env(CDE_SPEF)
  set parasitics "SPEF"
} elseif {[info exists ::env(CDE_PARASITICS)] && $::env(CDE_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock sinks of clk, by kind
set block [ord::get_db_block]
set flops {}
set srams {}
set buffered 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} continue
  set instance [get_property $pin instance]
  set master [get_property [get_property $instance liberty_cell] name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master] && $pin_name eq "clk"} {
    lappend srams $pin
  } elseif {[regexp {^(DFF|SDF)} $master] && $pin_name eq "CLK"} {
    lappend flops $pin
    # the cell that drives the flop's clock net
    set iterm [[$block findInst [get_name $instance]] findITerm CLK]
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|CLKBUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
        incr buffered
        break
      }
    }
  }
}

# A flop whose clock comes straight from the port or a clock gate has no tree above it.
set tree_share [expr {[llength $flops] ? 100.0 * $buffered / [llength $flops] : 0.0}]
result [expr {[llength $flops] > 0 && $tree_share >= 90.0}] clock_tree_$corner \
  [format "%.1f %% of %d clk flops clocked through a tree buffer, 90 %% or more wanted" $tree_share [llength $flops]]

foreach kind {flops srams} {
  set arrivals {}
  foreach pin [set $kind] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  if {![llength $arrivals] || [llength $arrivals] != [llength [set $kind]]} {
    result 0 clk_${kind}_$corner "[llength $arrivals] clock arrivals for [llength [set $kind]] pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  result 1 clk_${kind}_$corner [format "insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps at %d pins (%s)" \
    $low $mean $high [expr {$high - $low}] [llength $arrivals] $parasitics]
}

if {$failures} {
  exit 1
}
