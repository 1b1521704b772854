# Release 1.1: a via stack for every SRAM supply stripe (metal only)

read_db $::env(CDE_ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set log [open $::env(CDE_ECO_LOG) w]

proc say {text} {
  puts $text
  puts $::eco_log $text
}
set ::eco_log $log

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

proc box_of {sbox} {
  list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
}

proc via_of {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  return $via
}

# supply shapes by net: M9 straps, M8 shapes, and vias by bottom layer
set strap_min_width [ord::microns_to_dbu 0.9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  set m8($net_name) {}
  foreach layer {M4 M5 M6 M7 M8} { set vias($net_name,$layer) {} }
  set pads($net_name) {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set bottom [[[via_of $sbox] getBottomLayer] getName]
        if {[info exists vias($net_name,$bottom)]} { lappend vias($net_name,$bottom) $sbox }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M9" && [$sbox getDX] >= $strap_min_width && [$sbox getDY] > 10 * [$sbox getDX]} {
        lappend straps($net_name) $sbox
      } elseif {$layer eq "M8"} {
        lappend m8($net_name) [box_of $sbox]
      }
      if {$layer in {M5 M6 M7 M8} && [$sbox getDX] < $strap_min_width && [$sbox getDY] < $strap_min_width} {
        lappend pads($net_name) $sbox
      }
    }
  }
}

# Stack shapes are taken from a stack that the grid already has over the same
# macro and strap, moved to the new stripe, so that every cut and enclosure is
# one that the grid generator drew.
proc stack_template {net_name strap stripe_box} {
  lassign $stripe_box x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2}]
  set shapes {}
  set reach [ord::microns_to_dbu 0.1]
  foreach layer {M4 M5 M6 M7 M8} {
    foreach sbox $::vias($net_name,$layer) {
      lassign [$sbox getViaXY] vx vy
      if {$vx < [$strap xMin] || $vx > [$strap xMax] || abs($vy - $centre) > $reach} continue
      lappend shapes [list via [via_of $sbox] $vx [expr {$vy - $centre}] [box_of $sbox] $layer]
    }
  }
  foreach sbox $::pads($net_name) {
    set mid [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    if {[$sbox xMax] < [$strap xMin] || [$sbox xMin] > [$strap xMax] || abs($mid - $centre) > $reach} continue
    lappend shapes [list wire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] - $centre}] [box_of $sbox] [[$sbox getTechLayer] getName]]
  }
  return $shapes
}

proc stripe_has_stack {net_name stripe_box {strap ""}} {
  foreach sbox $::vias($net_name,M4) {
    if {$strap ne "" && ([$sbox xMax] < [$strap xMin] || [$sbox xMin] > [$strap xMax])} continue
    if {[overlaps [box_of $sbox] $stripe_box 0]} { return 1 }
  }
  return 0
}

# macros and their supply stripes
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set new_wires {}
set added_boxes {}
set gap [ord::microns_to_dbu 0.1]
set min_step [ord::microns_to_dbu 0.04]
set m8_layer [$tech findLayer M8]
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set eco_swire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

foreach inst $macros {
  set master [$inst getMaster]
  set transform [$inst getTransform]
  set inst_box [box_of [$inst getBBox]]
  foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]

    # stripes on M4, in the die's coordinates
    set stripes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          $transform apply $rect
          lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    set stripes [lsort -integer -index 1 $stripes]

    # straps of the net that cross every stripe
    set columns {}
    foreach strap $straps($net_name) {
      set stripe [lindex $stripes 0]
      if {[$strap xMin] >= [lindex $stripe 0] && [$strap xMax] <= [lindex $stripe 2] &&
          [$strap yMin] <= [lindex $stripe 1] && [$strap yMax] >= [lindex [lindex $stripes end] 3]} {
        lappend columns $strap
      }
    }

    set before 0
    foreach stripe $stripes { incr before [stripe_has_stack $net_name $stripe] }

    set added 0
    set to_strap 0
    set blocked 0
    set bridged 0
    foreach strap $columns {
      # a template from this column, else from another column moved across
      set template {}
      set shift 0
      foreach candidate [concat [list $strap] $columns] {
        foreach stripe $stripes {
          if {![stripe_has_stack $net_name $stripe $candidate]} continue
          set template [stack_template $net_name $candidate $stripe]
          if {[llength $template] >= 5} break
          set template {}
        }
        if {$template ne ""} {
          set shift [expr {[$strap xMin] - [$candidate xMin]}]
          break
        }
      }
      if {$template eq ""} {
        error "no via stack to copy for $net_name over [$inst getName]"
      }

      foreach stripe $stripes {
        if {[stripe_has_stack $net_name $stripe $strap]} continue
        lassign $stripe x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]

        # where the M8 pad lands decides the top of the stack
        set pad {}
        foreach shape $template {
          lassign $shape kind via vx offset box layer
          if {!(($kind eq "via" && $layer eq "M7") || ($kind eq "wire" && $layer eq "M8"))} continue
          lassign $box bx0 by0 bx1 by1
          if {$kind eq "via"} {
            set moved [list [expr {$bx0 + $shift}] [expr {$centre + $offset - ($by1 - $by0) / 2}] \
                            [expr {$bx1 + $shift}] [expr {$centre + $offset + ($by1 - $by0) / 2}]]
          } else {
            set moved [list [expr {$bx0 + $shift}] [expr {$centre + $offset}] [expr {$bx1 + $shift}] [expr {$centre + $offset + $by1 - $by0}]]
          }
          if {$pad eq ""} { set pad $moved }
          set pad [list [expr {min([lindex $pad 0], [lindex $moved 0])}] [expr {min([lindex $pad 1], [lindex $moved 1])}] \
                        [expr {max([lindex $pad 2], [lindex $moved 2])}] [expr {max([lindex $pad 3], [lindex $moved 3])}]]
        }
        set top M9
        set bridge {}
        foreach box $m8($other) {
          if {[overlaps $pad $box $gap]} { set top blocked }
        }

        # Near a strap of its own rail the stack ends on that strap. A pad that
        # sticks out of the strap is drawn at least one minimum step tall.
        if {$top ne "blocked"} {
          lassign $pad px0 py0 px1 py1
          foreach box $m8($net_name) {
            if {![overlaps $pad $box $gap]} continue
            lassign $box bx0 by0 bx1 by1
            if {$px0 < $bx0 || $px1 > $bx1} {
              set top blocked
              break
            }
            set top M8
            if {$py0 < $by0} {
              set bridge [list $px0 [expr {min($py0, $by0 - $min_step)}] $px1 $by0]
            } elseif {$py1 > $by1} {
              set bridge [list $px0 $by1 $px1 [expr {max($py1, $by1 + $min_step)}]]
            }
          }
        }
        if {$top eq "blocked"} {
          say "blocked [$inst getName] $net_name stripe at [um $y0] under the strap at x [um [$strap xMin]]"
          incr blocked
          continue
        }
        if {$bridge ne ""} {
          set sbox [odb::dbSBox_create $eco_swire($net_name) $m8_layer {*}$bridge STRIPE]
          lappend added_boxes [list $net_name [box_of $sbox]]
          incr bridged
        }

        foreach shape $template {
          lassign $shape kind via vx offset box layer
          if {$kind eq "via"} {
            if {$top eq "M8" && $layer eq "M8"} continue
            set sbox [odb::dbSBox_create $eco_swire($net_name) $via [expr {$vx + $shift}] [expr {$centre + $offset}] STRIPE]
          } else {
            lassign $box bx0 by0 bx1 by1
            set sbox [odb::dbSBox_create $eco_swire($net_name) $via [expr {$bx0 + $shift}] [expr {$centre + $offset}] \
              [expr {$bx1 + $shift}] [expr {$centre + $offset + $by1 - $by0}] STRIPE]
          }
          lappend added_boxes [list $net_name [box_of $sbox]]
        }
        incr added
        if {$top eq "M8"} { incr to_strap }
      }
    }

    set after 0
    foreach net_layer {M4} {
      set vias($net_name,M4) {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [[[via_of $sbox] getBottomLayer] getName] eq "M4"} { lappend vias($net_name,M4) $sbox }
        }
      }
    }
    foreach stripe $stripes { incr after [stripe_has_stack $net_name $stripe] }
    say [format "stacks %-40s %-16s %s stripes %2d, with a stack of their own %2d before %2d after; stacks added %3d (%d ending on an M8 strap), crossings left under the other rail's M8 %d" \
      [$inst getName] [$master getName] $net_name [llength $stripes] $before $after $added $to_strap $blocked]
  }
}
say "stack shapes added [llength $added_boxes]"

# signal wires that the new shapes block
set touched {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set margin [ord::microns_to_dbu 1.0]
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $::env(CDE_ECO_DIR)/drc_[lsearch $macros $inst].rpt
  set report [open $::env(CDE_ECO_DIR)/drc_[lsearch $macros $inst].rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
      dict set touched $name 1
    }
  }
  close $report
}
say "signal nets that the new shapes block: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { say "reroute $name" }

# reroute the blocked nets around the new shapes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(CDE_ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# the stage fails on any violation left around the macros
set left 0
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set margin [ord::microns_to_dbu 1.0]
  set report $::env(CDE_ECO_DIR)/drc_after_[lsearch $macros $inst].rpt
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report
  set file [open $report]
  incr left [regexp -all -line {^violation type:} [read $file]]
  close $file
}
say "violations around the macros after routing: $left"
if {$left > 0} {
  close $log
  error "the ECO leaves $left violations around the macros"
}

write_db $::env(CDE_ECO_RESULT)
close $log
