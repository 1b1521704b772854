# Pin placement (FOOTPRINT_TCL)
#
# The spectrum comes in on the west edge, lane by lane from the north, so that
# each lane's 44 bits lie together. It leaves out the span of the slice-buffer
# column, which macros.tcl centres on the core: wires from pins there had to
# cross the column on M6, between the via stacks of its supply pins, and
# overflowed over its pin edge. Everything else leaves on the south edge:
# register port and scan inputs west of clk, which sits in the middle, and
# status and scan outputs east of it. Pins lie on M4 (west) and M5 (south)
# tracks.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set lanes [expr {[llength [get_ports {in_xi[*]}]] / 11}]
set margin $::env(CDE_PIN_MARGIN)

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spreads pins evenly between two points of one edge.
proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $step}]
  }
}

proc place_edge_pin {name edge position} {
  if {$edge eq "west"} {
    place_pin -pin_name $name -layer M4 -location [list 0.108 [on_track $position 0.012 0.048]] -pin_size {0.216 0.024}
  } else {
    place_pin -pin_name $name -layer M5 -location [list [on_track $position 0.012 0.048] 0.108] -pin_size {0.024 0.216}
  }
}

# spectrum, west
set spectrum {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend spectrum in_valid in_start
  }
  foreach bus {in_xi in_xq in_yi in_yq} {
    for {set bit [expr {11 * $lane}]} {$bit < 11 * ($lane + 1)} {incr bit} {
      lappend spectrum "$bus\[$bit\]"
    }
  }
}

# slice-buffer column, as macros.tcl stacks it, with a clearance on both sides
set slice_master [[ord::get_db] findMaster fakeram_32x46]
set slice_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} { incr slice_count }
}
set slice_pitch [expr {ceil(([ord::dbu_to_microns [$slice_master getHeight]] + $::env(CDE_MACRO_GAP)) / 0.048) * 0.048}]
set core [$block getCoreArea]
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
set column_bottom [expr {$core_middle - $slice_count * $slice_pitch / 2.0 - $::env(CDE_SLICE_PIN_CLEAR)}]
set column_top [expr {$core_middle + $slice_count * $slice_pitch / 2.0 + $::env(CDE_SLICE_PIN_CLEAR)}]

# north part and south part in proportion to their lengths
set north_length [expr {$die_height - $margin - $column_top}]
set south_length [expr {$column_bottom - $margin}]
set north_count [expr {round([llength $spectrum] * $north_length / ($north_length + $south_length))}]
spread_pins [lrange $spectrum 0 [expr {$north_count - 1}]] west [expr {$die_height - $margin}] $column_top
spread_pins [lrange $spectrum $north_count end] west $column_bottom $margin

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# south, west of clk: scan inputs, register port
set middle [expr {$die_width / 2.0}]
set south_west [concat scan_en [bus_bits scan_in 16] cfg_clk cfg_rst_n cfg_req cfg_we \
  [bus_bits cfg_addr 16] [bus_bits cfg_wdata 32] [bus_bits cfg_rdata 32] cfg_ack]
spread_pins $south_west south $margin [expr {$middle - 2.0}]

# clocks and core reset in the middle
place_edge_pin clk south $middle
place_edge_pin rst_n south [expr {$middle + 1.0}]

# south, east of clk: status, scan outputs
set south_east [concat sts_busy sts_done sts_error [bus_bits scan_out 16]]
spread_pins $south_east south [expr {$middle + 2.0}] [expr {$die_width - $::env(CDE_SOUTH_PIN_END)}]
