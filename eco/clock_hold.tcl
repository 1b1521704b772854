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

proc worst {label kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
  say [format "%s, flow parasitics: worst %s slack at %s %.2f ps at %s" $label \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Release 1.5 also moves the spectrum capture tree later (CDE_CAPTURE_SWAP).
if {$::env(CDE_CAPTURE_SWAP)} {
  source [file join [file dirname [file normalize [info script]]] capture_swap.tcl]
} else {
  worst "before" max slow
  worst "before" min fast
}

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
