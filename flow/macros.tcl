# Macro placement from the data flow (MACRO_PLACEMENT_TCL)
#
# West: the four slice buffers in a column, mirrored so that their pins face
# the IFFT. Middle: the two history banks stacked in the history column,
# mirrored so that their pins face the correlator. East: the four lag banks
# stacked along the east edge, pins facing the accumulator. All macro pins
# are on the west edge of the macro in R0.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Stacks macros upwards from y_start with their lower-left corner at x, CDE_MACRO_GAP
# apart. place_macro moves each onto the placement and track grid, so the next one
# starts from where the last one really ends.
#
# The gap is needed because the obstructions cover M4 to the outline and the
# lowest pins sit 0.048 um above it: wide M4 wants 0.072 um of spacing, which
# neither a flush stack nor the 0.032 um left by the track grid gives. No row
# fits in the gap.
proc stack_column {insts x y_start orientation} {
  set y $y_start
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $::env(CDE_MACRO_GAP)}]
  }
  return [expr {$y - $::env(CDE_MACRO_GAP)}]
}

# slice buffers, flush with the west edge, centred on the core height
set slices [macros_of fakeram_32x46]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
set gap $::env(CDE_MACRO_GAP)
set slice_y [expr {$core_y0 + ($core_height - [llength $slices] * ($slice_height + $gap) + $gap) / 2.0}]
set slice_top [stack_column $slices $core_x0 $slice_y MY]

# history banks, stacked, centred on the core height
set banks [macros_of fakeram7_64x256]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_x [expr {$core_x0 + $::env(CDE_HISTORY_X)}]
set bank_y [expr {$core_y0 + ($core_height - [llength $banks] * ($bank_height + $gap) + $gap) / 2.0}]
set bank_top [stack_column $banks $bank_x $bank_y MY]

# lag banks, stacked, flush with the east and south edges
set lags [macros_of fakeram7_256x32]
lassign [macro_size [lindex $lags 0]] lag_width lag_height
set lag_x [expr {$core_x1 - $lag_width}]
stack_column $lags $lag_x $core_y0 R0

foreach inst [concat $slices $banks $lags] {
  $inst setPlacementStatus LOCKED
}

# The history pins take M4 and M5 for their escapes over the first microns in front of them:
# only buffers go there, which leaves room for the write side's hold buffers.
set pin_edge [expr {$bank_x + $bank_width}]
set escape [odb::dbBlockage_create $block [ord::microns_to_dbu $pin_edge] [ord::microns_to_dbu $bank_y] \
  [ord::microns_to_dbu [expr {$pin_edge + $::env(CDE_HISTORY_ESCAPE)}]] [ord::microns_to_dbu $bank_top]]
$escape setSoft

# The slice buffers bring about 100 pins to an 11 um edge each, and their nets turn
# along it on M3 and M5: the rows in front of it get buffers only, as at the history banks.
set slice_edge [expr {$core_x0 + $slice_width}]
set slice_escape [odb::dbBlockage_create $block [ord::microns_to_dbu $slice_edge] [ord::microns_to_dbu $slice_y] \
  [ord::microns_to_dbu [expr {$slice_edge + $::env(CDE_SLICE_ESCAPE)}]] [ord::microns_to_dbu $slice_top]]
$slice_escape setSoft

puts [format "Slice buffers at x %.2f, history banks at x %.2f to %.2f, lag banks at x %.2f" \
  $core_x0 $bank_x $pin_edge $lag_x]
