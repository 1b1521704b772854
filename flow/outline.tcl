# Core outline from the synthesized netlist (PRE_FLOORPLAN_TCL)
#
# Utilization counts standard cells, taps and macros over the core area.
# The core starts at CDE_CORE_ASPECT (height over width) and grows taller, up to
# CDE_CORE_ASPECT_MAX, where the lag-bank column would not fit; past that it
# grows as a whole and the utilization falls below the target, which the
# floorplan check reports.

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# column of the four lag banks and the gaps between them, with a row above and below
set lag_master [$db findMaster fakeram7_256x32]
set lag_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { incr lag_count }
}
set lag_column [expr {$lag_count * [ord::dbu_to_microns [$lag_master getHeight]] + ($lag_count - 1) * $::env(CDE_MACRO_GAP) + 2 * $row_height}]

# taps: one every 2 * distance in each row, plus an endcap at each end
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set utilization [expr {$::env(CDE_CORE_UTILIZATION) / 100.0}]
set aspect $::env(CDE_CORE_ASPECT)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set rows [expr {int($height / $row_height)}]
  set taps [expr {$rows * (int($width / (2.0 * $::env(CDE_TAP_DISTANCE))) + 3)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

if {$height < $lag_column} {
  set aspect [expr {min($::env(CDE_CORE_ASPECT_MAX), $lag_column * $lag_column / $core_area)}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  if {$height < $lag_column} {
    set height $lag_column
    set width [expr {$height / $aspect}]
    puts "Warning: the lag-bank column sets the core height, utilization falls below the target"
  }
}

# snap to the placement grid
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# A release laid out again on an earlier release's floorplan names that core
# size, since its own netlist's area would give another outline.
if {[info exists ::env(CDE_CORE_SIZE)]} {
  lassign $::env(CDE_CORE_SIZE) kept_width kept_height
  set width [expr {round($kept_width / $site_width) * $site_width}]
  set height [expr {round($kept_height / $row_height) * $row_height}]
}
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set start [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "standard cells %.1f um2, macros %.1f um2, taps %d (%.1f um2)" $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts $report [format "core %.3f x %.3f um, aspect %.3f, utilization %.1f %%" $width $height [expr {$height / $width}] $start]
puts $report "core area $::env(CORE_AREA)"
puts $report "die area $::env(DIE_AREA)"
close $report
puts [format "Core %.3f x %.3f um at %.1f %% utilization" $width $height $start]
