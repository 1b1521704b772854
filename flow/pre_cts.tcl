# Clock tree set-up (PRE_CTS_TCL)
#
# The SRAMs' clock pins come off their gated nets here and go back on the
# register tree after it is built (POST_CTS_TCL). Left on, they would get a
# macro tree of their own and be clocked well ahead of the flops that talk
# to them, which costs hold buffers on every SRAM input.

set block [ord::get_db_block]

# coarse gates at the root
# The tree is to start from the middle of the core, which lies under the history
# banks, so the gates go in a cluster just below them, on the clock pin's
# line. Only the trunk up to them then toggles while the units are gated.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$root_x > [$box xMin] && $root_x < [$box xMax] && $root_y > [$box yMin] - [ord::microns_to_dbu $::env(CDE_GATE_CLEARANCE)] && $root_y < [$box yMax]} {
      set root_y [expr {[$box yMin] - [ord::microns_to_dbu $::env(CDE_GATE_CLEARANCE)]}]
      set moved 1
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set columns [expr {int(ceil(sqrt([llength $gates])))}]
set step [ord::microns_to_dbu $::env(CDE_GATE_PITCH)]
set index 0
foreach inst $gates {
  set x [expr {$root_x + ($index % $columns - $columns / 2) * $step}]
  set y [expr {$root_y - ($index / $columns) * $step}]
  $inst setLocation $x $y
  incr index
}
detailed_placement

# The tree builder would move the gates back beside their units: they stay locked.
foreach inst $gates {
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts [format "%s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# SRAM clock pins off the tree
set ::cde_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend ::cde_macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "Took [expr {[llength $::cde_macro_clocks] / 2}] SRAM clock pins off the tree"
