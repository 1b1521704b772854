# SRAM clocks, constraints and timing repair after the clock tree (POST_CTS_TCL)

set block [ord::get_db_block]

proc ::cde_is_register {master} {
  expr {[regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]}
}

# The register leaves behind a gated net: nets that drive flop clock pins,
# found through the tree's buffers, each with its driver's location.
proc ::cde_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[::cde_is_register $master]} {
        set is_leaf 1
      } elseif {[regexp {^BUF} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $current $x $y]
        }
      }
    }
  }
  return $leaves
}

# The net at the input of a tree buffer, or NULL.
proc ::cde_feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# tree cells to another Vt
# CDE_TREE_VT names two Vt flavours, such as "SL L", and "leaves" if only the
# cells that drive registers are to change. The tree is built with
# the first, whose faster cells give short, well-balanced trees and planned
# leads, and every clock buffer and gate then takes the same cell in the
# second, which switches with less internal energy. The footprints are equal,
# so no cell moves; the tree's delays grow by the second flavour's share.
if {[info exists ::env(CDE_TREE_VT)] && $::env(CDE_TREE_VT) ne ""} {
  lassign $::env(CDE_TREE_VT) from to scope
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp "^(BUF|ICG)\\w+_ASAP7_75t_$from\$" $name]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
        if {$scope eq "leaves"} {
          set clock_cell 0
          foreach load [[$iterm getNet] getITerms] {
            if {[::cde_is_register [[$load getInst] getMaster]]} {
              set clock_cell 1
            }
          }
        }
      }
    }
    if {!$clock_cell} continue
    set master [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
    if {$master eq "NULL"} {
      error "no $to twin of $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  if {!$swapped} {
    error "no clock cell in $from to put on $to"
  }
  puts "$swapped clock buffers and gates from $from to $to"
}

# SRAM clocks on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds its nearest leaf buffer, so it is clocked with the flops
# around it. Hung on a leaf directly, its 25 fF pin slowed that leaf's edges
# past the clock slew limit.
#
# The history banks (CDE_EARLY_MACROS) are fed CDE_EARLY_STAGES stages higher
# up, but never from the gate's weak output. Their write inputs have setup to
# spare and need 50 ps of hold, and the hold buffers that a leaf-level clock
# asked for overflowed the routing at their pin edge.
set buffer_master [[ord::get_db] findMaster $::env(CDE_MACRO_CLOCK_BUFFER)]
set macro_buffers 0
foreach {inst_name net_name} $::cde_macro_clocks {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [::cde_leaf_nets [$block findNet $net_name]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf behind $net_name for $inst_name"
  }
  set source [::cde_feeding_net $best]
  if {$source eq "NULL"} {
    error "the leaf [$best getName] of $inst_name is not driven by a tree buffer"
  }
  if {[[$inst getMaster] getName] in $::env(CDE_EARLY_MACROS)} {
    for {set stage 0} {$stage < $::env(CDE_EARLY_STAGES)} {incr stage} {
      set above [::cde_feeding_net $source]
      if {$above eq "NULL" || [::cde_feeding_net $above] eq "NULL"} break
      set source $above
    }
  }

  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set name "macro_clock_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$edge + $side * [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s through %s, nearest leaf driver %.1f um away" $inst_name [$source getName] $name \
    [ord::dbu_to_microns $best_distance]]
}

# scan order by clock leaf
if {$::env(CDE_SCAN_LEAF_ORDER)} {
  source $::env(CDE_SCAN_REORDER_TCL)
}

# both modes
# Repair sees func and shift at both corners. The func constraints hold scan_en
# low, so the scan paths' hold is only timed in shift mode.
set ::clock_tree_built 1
source $::env(CDE_MODES_TCL)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_def $::env(RESULTS_DIR)/4_cts.def
