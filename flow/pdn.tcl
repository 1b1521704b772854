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

# SRAMs: stacks from their M4 pins to the M9 pairs above them, and M8 across them.
# The grid keeps to the outline, so that the rails just outside the row halo still get their stacks.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M8 -width $::env(CDE_M8_WIDTH) -pitch $::env(CDE_M8_PITCH) -offset $::env(CDE_M8_OFFSET)
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
