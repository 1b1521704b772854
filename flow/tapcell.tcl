# Well taps and endcaps (TAPCELL_TCL)

tapcell \
  -distance $::env(CDE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short row pieces beside the macros can come out with only their endcaps. Where a piece is
# longer than the tap distance allows from its ends, it gets taps at that distance as well.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [ord::microns_to_dbu $::env(CDE_TAP_DISTANCE)]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xs {}
  if {[dict exists $taps_by_row $y]} {
    set xs [lmap x [dict get $taps_by_row $y] {
      if {$x < [$box xMin] || $x >= [$box xMax]} continue
      set x
    }]
  }
  set xs [lsort -integer [concat [$box xMin] $xs [$box xMax]]]
  set site [[$row getSite] getWidth]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    if {$gap <= 2 * $reach} continue
    set x [expr {[lindex $xs [expr {$i - 1}]] + $gap / 2}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set inst [odb::dbInst_create $block $tap_master "TAP_beside_macro_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "Added $added taps in long row pieces between existing taps"
