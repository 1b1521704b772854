# Release 1.4's bank enables as an ECO on release 1.3's routed database (design review C8)
#
# No cell of the start database may move, change or go, except the filler
# cells that give way to the new ones.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_open_log
set log $::eco_log

read_corner_libraries

read_db $::env(CDE_ECO_START)
read_sdc $::env(CDE_ECO_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a name without the escapes of the netlist
proc plain {name} {
  string map {\\ ""} $name
}

proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# The register behind a net, through buffers and inverters. The AND goes on
# the register's D pin, so the register must hold the net's own value: its QN
# output reaches the net through an odd number of inverters.
proc register_behind {net} {
  set inverters 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set output [[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} { error "net [$net getName] has no driver" }
    if {[is_register $driver]} {
      if {($output eq "QN") != ($inverters % 2 == 1)} {
        error "[$driver getName] drives the net through $inverters inverters from its $output pin, so it holds the complement"
      }
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      error "net [$net getName] is driven by [$driver getName], neither a register nor a buffer"
    }
    if {[string match INV* [[$driver getMaster] getName]]} { incr inverters }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_register $inst] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] registers match $pattern" }
  return [lindex $found 0]
}

# bank enable registers, from the banks' ce_in pins
set lag_registers {}
set history_registers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_256x32 fakeram7_64x256}} continue
  set register [register_behind [[$inst findITerm ce_in] getNet]]
  if {$master eq "fakeram7_256x32"} {
    if {![regexp {^u_lag_accum\.g_bank\[(\d)\]\.} [plain [$inst getName]] -> bank] ||
        ![string match "u_lag_accum.bank_ce\\\[$bank\\\]\$*" [plain [$register getName]]]} {
      error "lag bank [$inst getName] takes ce_in from [$register getName]"
    }
    lappend lag_registers $register
  } else {
    if {![regexp {^u_history\.u_bank_(even|odd)\.} [plain [$inst getName]] -> side] ||
        ![string match "u_history.${side}_ce*" [$register getName]]} {
      error "history bank [$inst getName] takes ce_in from [$register getName]"
    }
    lappend history_registers $register
  }
  say "bank [$inst getName] ($master) ce_in from register [$register getName]"
}
if {[llength $lag_registers] != 4 || [llength $history_registers] != 2} {
  error "found [llength $lag_registers] lag bank and [llength $history_registers] history bank enable registers"
}

# next states of the pass flags and of the read window
set pass_busy [register_named {u_regs.pass_busy$*}]
set pass_clear [register_named {u_regs.pass_clear$*}]
set read_window [register_named {u_regs.lag_rd_window$*}]
set pass_busy_next [[$pass_busy findITerm D] getNet]
set pass_clear_next [[$pass_clear findITerm D] getNet]
set read_window_next [[$read_window findITerm D] getNet]
say "pass_busy next state: net [$pass_busy_next getName] at [$pass_busy getName]/D"
say "pass_clear next state: net [$pass_clear_next getName] at [$pass_clear getName]/D"
say "lag_rd_window next state: net [$read_window_next getName] at [$read_window getName]/D"

index_rows

proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  odb::dbInst_create $::block $master $name
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set start_nets [llength [$block getNets]]

proc cells_added {} {
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} { lappend added $inst }
  }
  return $added
}
global_route -start_incremental

# whether an access set up now takes place on the next edge
set not_clear [new_net eco_pass_clear_next_n]
set clear_inverter [new_cell INVx1_ASAP7_75t_R eco_pass_clear_next_inv]
[$clear_inverter findITerm A] connect $pass_clear_next
[$clear_inverter findITerm Y] connect $not_clear
place_in_fill $clear_inverter {*}[location_of $pass_clear]

set history_next [new_net eco_history_access_next]
set history_driver [new_cell AND2x2_ASAP7_75t_R eco_history_access_next_and]
[$history_driver findITerm A] connect $pass_busy_next
[$history_driver findITerm B] connect $not_clear
[$history_driver findITerm Y] connect $history_next
place_in_fill $history_driver {*}[location_of $pass_busy]

set lag_next [new_net eco_lag_access_next]
set lag_driver [new_cell AO21x2_ASAP7_75t_R eco_lag_access_next_ao]
[$lag_driver findITerm A1] connect $pass_busy_next
[$lag_driver findITerm A2] connect $not_clear
[$lag_driver findITerm B] connect $read_window_next
[$lag_driver findITerm Y] connect $lag_next
place_in_fill $lag_driver {*}[location_of $read_window]

# each bank enable's next state gated by it
set touched [list $pass_busy_next $pass_clear_next $read_window_next]
foreach register [concat $lag_registers $history_registers] access_next \
    [list $lag_next $lag_next $lag_next $lag_next $history_next $history_next] {
  set d [$register findITerm D]
  set old_next [$d getNet]
  regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} [$register getName] ""] _ base
  set gate [new_cell AND2x2_ASAP7_75t_R eco_${base}_gate]
  set gated [new_net eco_${base}_next]
  $d disconnect
  [$gate findITerm A] connect $old_next
  [$gate findITerm B] connect $access_next
  [$gate findITerm Y] connect $gated
  $d connect $gated
  lappend touched $old_next
  place_in_fill $gate {*}[location_of $register]
  say "register [$register getName]: D from [$gate getName] (A [$old_next getName], B [$access_next getName])"
}
global_connect

# new paths, at placement estimates, beside the old ones
set new_insts [cells_added]
estimate_parasitics -placement
set new_pins [lmap inst $new_insts {get_pins [$inst getName]/Y}]
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -through $new_pins -path_delay $kind -corner $corner] 0]
  say [format "worst %s path through the new cells at %s: slack %.1f ps to %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Timing repair may change the new cells and nets only.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} continue
  $net setDoNotTouch 1
}
repair_design
repair_timing -setup -hold -setup_margin 10 -hold_margin 10
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [cells_added] {
  if {$inst ni $new_insts} { place_in_fill $inst {*}[location_of $inst] }
}
global_connect
foreach {kind corner} {max slow min fast} {
  set path [lindex [find_timing_paths -through $new_pins -path_delay $kind -corner $corner] 0]
  say [format "after repair, worst %s path through the new cells at %s: slack %.1f ps" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
}

check_placement -verbose
set added [cells_added]
say "cells added [llength $added]: [lsort [lmap inst $added {$inst getName}]]"
say "filler cells removed [llength $::fillers_removed]: [lsort $::fillers_removed]"
say "nets added [expr {[llength [$block getNets]] - $start_nets}], old nets whose pins changed [llength $touched]: [lsort [lmap net $touched {$net getName}]]"
write_db $::env(CDE_ECO_DIR)/6_0_1_eco_place.odb

# global route of the nets on the new cells
set routed {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set routed [$net getName] $net
  }
}
say "signal nets to route [dict size $routed]: [lsort [dict keys $routed]]"
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
write_db $::env(CDE_ECO_DIR)/6_0_2_eco_grt.odb

route_and_fill
