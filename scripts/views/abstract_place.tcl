# Two copies of the block in a test outline: legal placement, pins on tracks,
# access to every pin and a route from each pin to the edge of the outline

set failures 0
proc result {ok name detail} {
  global failures
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(CDE_LEF)
read_verilog $::env(CDE_TOP_NETLIST)
link_design cde_pair

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster cde]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# Origins on a common multiple of every layer's track pitch and the row
# height (8.64 um), so that the block's tracks run on with the top's.
set step 8.64
proc on_step {value} {
  global step
  expr {$step * ceil($value / $step - 1e-9)}
}
# The upper copy stands 20 um or more above the lower one, for its south pins.
set margin [expr {2 * $step}]
set offset [on_step [expr {$height + 20.0}]]
set die_width [on_step [expr {$width + 2 * $margin}]]
set die_height [on_step [expr {$offset + $height + 2 * $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_lower -location [list $margin $margin] -orientation R0 -status FIXED
place_inst -name u_upper -location [list $margin [expr {$margin + $offset}]] -orientation R0 -status FIXED
puts [format "outline %.3f x %.3f um, blocks %.3f x %.3f um at (%.2f, %.2f) and (%.2f, %.2f)" \
  $die_width $die_height $width $height $margin $margin $margin [expr {$margin + $offset}]]

# placement
set die [$block getDieArea]
set boxes {}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  lappend boxes [list [$instance getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result $inside placed_[$instance getName] [format "origin (%.3f, %.3f) um, %s, inside the outline: %s" \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$instance getOrient] [expr {$inside ? "yes" : "no"}]]
}
lassign $boxes first second
set apart [expr {[lindex $first 3] <= [lindex $second 1] || [lindex $second 3] <= [lindex $first 1] ||
                 [lindex $first 4] <= [lindex $second 2] || [lindex $second 4] <= [lindex $first 2]}]
result $apart overlap "the two blocks [expr {$apart ? "do not overlap" : "overlap"}]"
if {[catch {check_placement -verbose} message] || ([string is integer -strict $message] && $message > 0)} {
  result 0 check_placement "placement faults ($message)"
} else {
  result 1 check_placement "no placement fault"
}

# Each signal pin's centre line must lie on a track of its layer, in the
# layer's direction, or the top's router cannot enter it.
set off_track {}
set pins 0
foreach instance [$block getInsts] {
  set transform [$instance getTransform]
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        incr pins
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
          lappend off_track "[$instance getName]/[$mterm getName] ([$layer getName] at [expr {double($centre) / $units}])"
        }
      }
    }
  }
}
result [expr {$pins > 0 && ![llength $off_track]}] pins_on_track \
  "[expr {$pins - [llength $off_track]}] of $pins pin shapes on a track[expr {[llength $off_track] ? ", off: [join [lrange $off_track 0 9] {, }]" : ""}]"

if {[catch {pin_access} message]} {
  result 0 pin_access "a block pin without access point ($message)"
} else {
  result 1 pin_access "every block pin has an access point"
}

# top ports on the outline's edges, then a route to every pin
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
  result 0 global_route $message
} else {
  result 1 global_route "no overflow"
}
set report $::env(CDE_WORK)/route_drc.rpt
if {[catch {detailed_route -output_drc $report -verbose 0} message]} {
  result 0 detailed_route "stopped ($message)"
  exit 1
}
set unrouted [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  $net getName
}]
result [expr {![llength $unrouted]}] routed "[llength [$block getNets]] nets, [llength $unrouted] without wire[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 9] {, }]" : ""}]"
# The router leaves its report empty when nothing is left to mend.
set channel [open $report]
set lines [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
result [expr {$lines == 0}] route_drc "router violation report of $lines lines ($report)"

if {$failures} {
  exit 1
}
