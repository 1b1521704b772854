# Global-route overflow over the correlator and over the whole core
#
# CDE_DB is the global route's input (the clock-tree database), CDE_WORK a
# scratch folder. CDE_LAYER_ADJUSTMENT, if set, replaces the flow's capacity
# reduction on every routing layer.

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

if {![file isfile $::env(CDE_DB)]} {
  result 0 overflow "$::env(CDE_DB) is missing"
  exit 1
}
read_db $::env(CDE_DB)
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# routing layers and capacity as the flow sets them
set platform $::env(FLOW_HOME)/platforms/asap7
set config [file join [file dirname [info script]] .. flow config.mk]
proc setting {name} {
  foreach file [list $::config $::platform/config.mk] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^(?:override\\s+)?export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
      return $value
    }
  }
  result 0 overflow "neither flow/config.mk nor the platform sets $name"
  exit 1
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) [setting $name]
}
source $platform/fastroute.tcl
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustment "the flow's"
if {[info exists ::env(CDE_LAYER_ADJUSTMENT)] && $::env(CDE_LAYER_ADJUSTMENT) ne ""} {
  set adjustment $::env(CDE_LAYER_ADJUSTMENT)
  set_global_routing_layer_adjustment $layers $adjustment
}

set report [file join $::env(CDE_WORK) congestion.rpt]
file delete $report
global_route -congestion_report_file $report -allow_congestion -congestion_iterations 30 -verbose

# The report lists one marker for each overflowed gcell edge. None is
# written where nothing overflows.
set markers {}
if {[file exists $report]} {
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set kinds 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} { incr kinds }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  if {$kinds != [llength $markers]} {
    result 0 overflow "$kinds markers but [llength $markers] boxes in $report"
    exit 1
  }
}

# correlator region: its cells' rows, between the history pin edge and the lag banks
set history_edge ""
set lag_edge ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_64x256"} {
    set history_edge [expr {$history_edge eq "" ? [$box xMax] : max($history_edge, [$box xMax])}]
  } elseif {$master eq "fakeram7_256x32"} {
    set lag_edge [expr {$lag_edge eq "" ? [$box xMin] : min($lag_edge, [$box xMin])}]
  }
}
set y0 ""
set y1 ""
set cells 0
foreach inst [$block getInsts] {
  if {![string match u_correlator.* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
  set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  incr cells
}
if {$history_edge eq "" || $lag_edge eq "" || $cells == 0 || $lag_edge <= $history_edge} {
  result 0 overflow_correlator "no region: history edge '$history_edge', lag edge '$lag_edge', $cells correlator cells"
  exit 1
}
set region [list [um $history_edge] [um $y0] [um $lag_edge] [um $y1]]
lassign $region rx0 ry0 rx1 ry1

set inside 0
foreach marker $markers {
  lassign $marker x y
  if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} { incr inside }
}
result [expr {$inside == 0}] overflow_correlator \
  [format "%d overflowed gcell edges listed in (%.1f, %.1f) - (%.1f, %.1f) um, %d correlator cells, none allowed (%s layer adjustment)" \
    $inside $rx0 $ry0 $rx1 $ry1 $cells $adjustment]
result [expr {[llength $markers] == 0}] overflow_core \
  "[llength $markers] overflowed gcell edges listed for the core, none allowed ($adjustment layer adjustment)"

if {$failures} {
  exit 1
}
