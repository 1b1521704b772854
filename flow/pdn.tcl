# Power grid (PDN_TCL)
#
# The cells get VDD and VSS on their M1 and M2 rails, and the only straps are
# on M8 (horizontal) and M9 (vertical). Via stacks join the rails, and the
# SRAMs' M4 supply pins, to M9. The M9 straps come in VDD and VSS pairs, and
# the pair pitch and offset are chosen here so that every slice buffer and lag
# bank has a whole pair over it and no strap comes within CDE_PIN_EDGE_CLEAR
# of the history banks' pin edge, where the stacks would take the tracks that
# the pin escapes need.
#
# Horizontal M8 over the rows would lie along the rails, and the rails under
# it and next to it could then get no stack to M9 at all. So M8 runs only in
# the core ring, outside the rows, and over the SRAMs. The ring joins every M9
# strap at both ends, which matters for the pair over the lag-bank column:
# no row runs under it, so the ring is its only way to the rest of the grid.
#
# With CDE_STRIPE_STACKS at 1 the SRAMs get no M8 either. The grid generator
# drops a macro stripe's stack wherever its M8 pad would come near an M8 strap
# of the macro grid, of either rail and even one that it trims away later, so
# with M8 there more than a third of the stripes had no stack. Without it
# every M4 supply stripe takes a stack at every M9 strap of its rail that
# crosses it.
# Unset or 0 keeps release 1.0's grid.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

set strap_width $::env(CDE_M9_WIDTH)
set pair_span [expr {$strap_width + $::env(CDE_M9_SPACING) + $strap_width}]
set clear $::env(CDE_PIN_EDGE_CLEAR)

# x ranges, relative to the core, that must hold a whole pair, and pin edges to keep clear of
set must_hold {}
set keep_clear {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $core_x0}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] - $core_x0}]
  if {[$master getName] eq "fakeram7_64x256"} {
    # pins face east once mirrored
    lappend keep_clear [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  } else {
    lappend must_hold [list $x0 $x1]
  }
}
set must_hold [lsort -unique $must_hold]
set keep_clear [lsort -unique -real $keep_clear]

proc pattern_fits {pitch offset pair_span width must_hold keep_clear clear} {
  foreach range $must_hold {
    lassign $range x0 x1
    set first [expr {ceil(($x0 + 0.1 - $offset) / $pitch)}]
    if {$offset + $first * $pitch + $pair_span > $x1 - 0.1} { return 0 }
  }
  foreach edge $keep_clear {
    for {set start $offset} {$start < $width} {set start [expr {$start + $pitch}]} {
      if {$start + $pair_span > $edge - $clear && $start < $edge + $clear} { return 0 }
    }
  }
  return 1
}

# the pitch nearest the target that fits, on a 0.054 um step
set width [expr {$core_x1 - $core_x0}]
set target $::env(CDE_M9_PITCH)
set chosen {}
for {set step 0} {$step < 60 && $chosen eq ""} {incr step} {
  foreach pitch [list [expr {$target + $step * 0.054}] [expr {$target - $step * 0.054}]] {
    for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.054}]} {
      if {[pattern_fits $pitch $offset $pair_span $width $must_hold $keep_clear $clear]} {
        set chosen [list $pitch $offset]
        break
      }
    }
    if {$chosen ne ""} break
  }
}
if {$chosen eq ""} {
  error "no M9 strap pitch near $target um fits the macro columns and the history pin edge"
}
lassign $chosen m9_pitch m9_offset
puts [format "M9 pairs every %.3f um from %.3f um" $m9_pitch $m9_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths $::env(CDE_RING_WIDTH) -spacings $::env(CDE_RING_SPACING) \
  -core_offsets $::env(CDE_RING_OFFSET)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -extend_to_core_ring
# pdngen takes the offset to the centre of the first strap
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $::env(CDE_M9_SPACING) -pitch $m9_pitch \
  -offset [expr {$m9_offset + $strap_width / 2.0}] -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: stacks from their M4 pins to the M9 pairs above them.
# The grid keeps to the outline, so that the rails just outside the row halo still get their stacks.
set stripe_stacks [expr {[info exists ::env(CDE_STRIPE_STACKS)] ? $::env(CDE_STRIPE_STACKS) : ""}]
if {$stripe_stacks eq ""} { set stripe_stacks 0 }
if {$stripe_stacks ni {0 1}} {
  error "CDE_STRIPE_STACKS is '$stripe_stacks', and must be 0 or 1"
}
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0

# release 1.0: M8 straps across the SRAMs
if {!$stripe_stacks} {
  add_pdn_stripe -grid sram -layer M8 -width $::env(CDE_M8_WIDTH) -pitch $::env(CDE_M8_PITCH) -offset $::env(CDE_M8_OFFSET)
  add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
  add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
  return
}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

# A stripe has a stack where vias on every layer from its own up to M9 meet
# it under an M9 strap of its rail. The flow calls pdngen after this file, so
# the count runs when that call returns, and it stops the run on a stripe
# without a stack. A failed pdngen keeps its own error.
proc report_stripe_stacks {command code result operation} {
  trace remove execution pdngen leave report_stripe_stacks
  if {$code != 0} return
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer M9] getRoutingLevel]

  # vias by net, bottom layer and column, and the M9 straps
  foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          set column [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set key $net_name,[[$via getBottomLayer] getName]
          dict lappend vias($key) $column [list [$sbox yMin] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] eq "M9" && [$sbox getDY] > 10 * [$sbox getDX]} {
          lappend straps($net_name) [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }

  set bare 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
      set stripes 0
      set stacked 0
      set crossings 0
      set crossings_stacked 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $rect
            incr stripes
            set stripe_stacked 0
            foreach strap $straps($net_name) {
              lassign $strap x0 x1
              if {$x0 < [$rect xMin] || $x1 > [$rect xMax]} continue
              incr crossings
              set complete 1
              for {set level [$layer getRoutingLevel]} {$level < $top_level} {incr level} {
                set key $net_name,[[$tech findRoutingLayer $level] getName]
                set found 0
                if {[info exists vias($key)]} {
                  dict for {column spans} $vias($key) {
                    if {$column < $x0 || $column > $x1} continue
                    foreach span $spans {
                      lassign $span y0 y1
                      if {$y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set found 1
                        break
                      }
                    }
                    if {$found} break
                  }
                }
                if {!$found} {
                  set complete 0
                  break
                }
              }
              if {$complete} {
                incr crossings_stacked
                set stripe_stacked 1
              }
            }
            incr stacked $stripe_stacked
          }
        }
      }
      puts [format "stacks %-40s %-16s %s %2d/%2d stripes with a stack, %3d/%3d strap crossings" \
        [$inst getName] [$master getName] $net_name $stacked $stripes $crossings_stacked $crossings]
      incr bare [expr {$stripes - $stacked}]
    }
  }
  if {$bare} {
    error "$bare SRAM supply stripes have no via stack to M9"
  }
}
trace add execution pdngen leave report_stripe_stacks
