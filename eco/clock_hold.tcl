# Release 1.5's last timing repairs on its routed database (run 038)
#
# The sign-off of the routed layout (run 037) left two of release 1.5's aims
# missed: 36.1 ps of register skew at SS (35 wanted) and +3.6 ps of hold at
# FF (6 wanted). Both have one cause each:
#
# - skew: the earliest registers are spectrum capture registers, below the
#   capture gate, whose tree runs 15 ps ahead of the mean with its earliest
#   leaves 23 ps ahead; the latest registers are 13 ps behind it. The first
#   buffer below that gate is SLVT, as the tree builder makes its upper
#   levels; the stage gives it the LVT master of the same cell, so that the
#   whole capture tree arrives 4 ps later at SS and its lead shrinks to
#   11 ps. The two masters have the same pins and routing obstructions, so
#   no wire changes. The capture registers' input hold loses about 1.4 ps at
#   FF, which the hold report of the sign-off shows.
# - hold: one scan input, where a chain steps from an early branch of a
#   gated tree to a late leaf of the free tree. Every endpoint whose hold
#   slack at FF is under CDE_HOLD_AIM after the first change gets an RVT
#   buffer in front of its data pin, as the flow's hold repair would place.
#
# No other cell moves or changes, except the filler cells that give way.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_open_log
read_corner_libraries

read_db $::env(CDE_ECO_START)
read_sdc $::env(CDE_ECO_SDC)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# the flow's extraction of the routed database, at both corners
read_spef -corner slow $::env(CDE_ECO_SPEF)
read_spef -corner fast $::env(CDE_ECO_SPEF)

set hold_aim $::env(CDE_HOLD_AIM)
set hold_master $::env(CDE_HOLD_MASTER)

# late clock arrivals at SS of the flops of clk, without derates, as the
# sign-off's skew counts them (the slow corner's, the latest of the two)
set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} { lappend flop_pins $pin }
}
set channel [open $::env(CDE_ECO_SDC)]
set ::derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
proc arrivals {pins} {
  unset_timing_derate
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  foreach line $::derates { eval $line }
  return $values
}
proc clock_figures {label} {
  set values [arrivals $::flop_pins]
  set capture [arrivals $::capture_pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set capture_mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  say [format "%s, flow parasitics, SS: flop arrival min %.2f mean %.2f max %.2f ps, skew %.2f ps; capture registers mean %.2f ps, %.2f ps ahead of the mean" \
    $label $low $mean $high [expr {$high - $low}] $capture_mean [expr {$mean - $capture_mean}]]
}
proc worst {label kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
  say [format "%s, flow parasitics: worst %s slack at %s %.2f ps at %s" $label \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# The capture gate is the coarse gate whose registers are the spectrum
# capture registers; the first buffer below it drives all of them.
set gate [$block findInst {g_gate[0].u_gate.u_icg}]
if {$gate eq "NULL"} { error "no capture gate g_gate\[0\].u_gate.u_icg" }
set gate_net [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm getInst
}]
if {[llength $loads] != 1} { error "the capture gate drives [llength $loads] cells, one tree buffer expected" }
set first_buffer [lindex $loads 0]
set old_master [[$first_buffer getMaster] getName]
if {![regexp {^(BUFx\d+f?)_ASAP7_75t_SL$} $old_master -> size]} {
  error "the first buffer below the capture gate, [$first_buffer getName], is $old_master, no SLVT buffer"
}
set new_master_name ${size}_ASAP7_75t_L
set new_master [[ord::get_db] findMaster $new_master_name]

# the registers below the buffer, through the tree's buffers
set capture_pins {}
set capture_names {}
set capture_macros {}
set nets [list [[$first_buffer findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      lappend capture_pins [get_pins [$inst getName]/CLK]
      lappend capture_names [$inst getName]
    } elseif {[regexp {^fakeram} $master]} {
      lappend capture_macros [$inst getName]
    } else {
      error "the capture tree reaches [$inst getName] ($master)"
    }
  }
}
set outside [lsearch -all -inline -not [concat $capture_names $capture_macros] {u_capture.*}]
if {[llength $outside]} { error "the capture tree clocks registers outside u_capture: [lrange $outside 0 4]" }
say "capture gate [$gate getName]: first buffer [$first_buffer getName] ($old_master), [llength $capture_names] registers and [llength $capture_macros] SRAMs of u_capture below it"

# same pins and routing obstructions, so that no wire changes
proc shapes {master} {
  set result {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the threshold implant layers (LVTN, SLVTP and so on) are what differs
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    if {[regexp {VT[NP]$} $layer_name]} continue
    lappend result [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $result
}
set old_shapes [shapes [$first_buffer getMaster]]
if {$new_master eq "NULL" || [shapes $new_master] ne $old_shapes ||
    [$new_master getWidth] != [[$first_buffer getMaster] getWidth]} {
  error "$new_master_name does not have the pins and size of $old_master"
}

clock_figures "before"
worst "before" max slow
worst "before" min fast

$first_buffer swapMaster $new_master
say "swapped [$first_buffer getName] from $old_master to $new_master_name"
clock_figures "after the swap"
worst "after the swap" max slow
worst "after the swap" min fast

# hold endpoints under the aim at FF
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_aim -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    error [format "hold endpoint %s at %.2f ps is no cell input" $name [get_property $path slack]]
  }
  say [format "hold endpoint %s: slack %.2f ps at FF from %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  lappend endpoints $name
}
say "hold endpoints under $hold_aim ps at FF: [llength $endpoints]"

index_rows

set start_nets [llength [$block getNets]]
global_route -start_incremental

set hold_cell_master [[ord::get_db] findMaster $hold_master]
if {$hold_cell_master eq "NULL"} { error "no cell $hold_master" }
set touched {}
set index 0
foreach name $endpoints {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $hold_cell_master eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$index]
  incr index
  $iterm disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  lassign [$inst getLocation] x y
  place_in_fill $buffer $x $y
  lappend touched $old_net $new_net
  say "hold buffer [$buffer getName] ($hold_master) in front of $name, between nets [$old_net getName] and [$new_net getName]"
}
global_connect
foreach name $endpoints {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $name]] 0]
  say [format "after the buffer, hold at %s: %.2f ps at FF (the new nets not yet extracted)" $name [get_property $path slack]]
}

check_placement -verbose
say "filler cells removed [llength $::fillers_removed]: [lsort $::fillers_removed]"
say "nets added [expr {[llength [$block getNets]] - $start_nets}]"
write_db $::env(CDE_ECO_DIR)/6_0_1_eco_place.odb

# global and detailed route of the nets whose pins changed
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
say "signal nets to route [llength $touched]: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental
write_db $::env(CDE_ECO_DIR)/6_0_2_eco_grt.odb

route_and_fill
