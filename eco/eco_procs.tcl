# Procedures of the ECO stages on a routed database (eco/bank_enables.tcl,
# eco/clock_hold.tcl). Each stage writes its summary with say into the log
# CDE_ECO_LOG, which eco_open_log opens.

proc eco_open_log {} {
  set ::eco_log [open $::env(CDE_ECO_LOG) w]
}

proc say {text} {
  puts $text
  puts $::eco_log $text
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# libraries at both corners
proc read_corner_libraries {} {
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach kind {AO INVBUF OA SEQ SIMPLE} date {211120 220122 211120 220123 211120} {
        read_liberty -corner $corner [lindex [glob $libraries/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib*] 0]
      }
    }
    foreach sram {fakeram_32x46 fakeram7_64x256 fakeram7_256x32} {
      read_liberty -corner $corner $libraries/$sram.lib
    }
  }
}

proc is_filler {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# free sites: runs of filler cells in each row, in ::rows and ::row_cells
proc index_rows {} {
  global rows row_cells
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [list $row_x [$row getOrient]]
  }
  set row_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  foreach y [dict keys $row_cells] {
    dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
  }
  set ::fillers_removed {}
}

# Puts a new cell on the run of filler cells nearest the point, removing them.
proc place_in_fill {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  set reach [ord::microns_to_dbu 15.0]
  foreach y [dict keys $::rows] {
    if {abs($y - $target_y) > $reach || ![dict exists $::row_cells $y]} continue
    set cells [dict get $::row_cells $y]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 first
      if {![is_filler $first]} continue
      set cost [expr {abs($x0 - $target_x) + abs($y - $target_y)}]
      if {$cost >= $best_cost} continue
      set run [list $first]
      set end $x1
      set j $i
      while {$end - $x0 < $width} {
        incr j
        if {$j >= $count} break
        lassign [lindex $cells $j] next_x0 next_x1 next
        if {$next_x0 != $end || ![is_filler $next]} break
        lappend run $next
        set end $next_x1
      }
      if {$end - $x0 < $width} continue
      set best [list $y $x0 $run]
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "no free sites for [$inst getName] near ([um $target_x], [um $target_y])" }
  lassign $best y x run
  set kept {}
  foreach cell [dict get $::row_cells $y] {
    if {[lindex $cell 2] ni $run} { lappend kept $cell }
  }
  foreach filler $run {
    lappend ::fillers_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  lappend kept [list $x [expr {$x + $width}] $inst]
  dict set ::row_cells $y [lsort -integer -index 0 $kept]
  $inst setOrient [lindex [dict get $::rows $y] 1]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  say "placed [$inst getName] ([[$inst getMaster] getName]) at ([um $x], [um $y]) [um [expr {abs($x - $target_x) + abs($y - $target_y)}]] um from its target, in place of [llength $run] filler cells"
}
# detailed route of the changed nets, then filler cells in the gaps, of the
# masters already used for fill; the databases after each step
proc route_and_fill {} {
  set block [ord::get_db_block]
  detailed_route -output_drc $::env(CDE_ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $::env(CDE_ECO_DIR)/route_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
  say "routing violations after the ECO: $left"
  if {$left > 0} {
    close $::eco_log
    error "the ECO leaves $left routing violations"
  }
  write_db $::env(CDE_ECO_DIR)/6_0_3_eco_route.odb

  set fill_masters {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} { dict set fill_masters [[$inst getMaster] getName] 1 }
  }
  set before [llength [$block getInsts]]
  filler_placement [lsort [dict keys $fill_masters]]
  global_connect
  say "filler cells added [expr {[llength [$block getInsts]] - $before}]"
  check_placement -verbose
  write_db $::env(CDE_ECO_RESULT)
  close $::eco_log
}
