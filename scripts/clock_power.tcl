# Clock network power at TT by gate, and where it goes
#
# The activity is either a simulation dump (CDE_VCD, CDE_SCOPE) or a table
# of the gates' output activities in transitions per ns
# (CDE_GATE_ACTIVITY), which a run on a dump writes to CDE_WRITE_GATE_ACTIVITY.
# The table lets a tree be judged before its netlist can be simulated: every
# pin below a gate gets the gate's activity. Parasitics come from CDE_SPEF,
# else from the global route or placement estimate (CDE_PARASITICS).

proc fail {message} {
  puts "FAIL clock_power $message"
  exit 1
}

foreach name {CDE_DB CDE_SDC CDE_WORK} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not given or missing"
  }
}

# design
set library_corner TT
set sdc_copy [file join $::env(CDE_WORK) clock_power.sdc]
source [file join [file dirname [file normalize [info script]]] corner_design.tcl]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics
if {[info exists ::env(CDE_SPEF)] && $::env(CDE_SPEF) ne ""} {
  read_spef $::env(CDE_SPEF)
  set parasitics spef
} elseif {[info exists ::env(CDE_PARASITICS)] && $::env(CDE_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  estimate_parasitics -global_routing
  set parasitics global_route
}

set block [ord::get_db_block]
set corner [sta::cmd_corner]

# roots: the clock ports and every gate's output
set roots {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lappend roots $port [$bterm getNet] NULL
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [string map {\\ {}} [$inst getName]] [[$inst findITerm GCLK] getNet] $inst
  }
}
if {[llength $roots] < 9} {
  fail "no clock gate found"
}

# Each root's cells, nets and sinks, down to the registers, SRAMs and the next gates.
proc is_tree_cell {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}
proc is_sink {master} {
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL|ICG)} [$master getName]]}
}
foreach {root net gate} $roots {
  set group_cells($root) [expr {$gate eq "NULL" ? {} : [list $gate]}]
  set group_nets($root) {}
  set group_sinks($root) 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend group_nets($root) $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sink $master]} {
        incr group_sinks($root)
      } elseif {[is_tree_cell $master]} {
        lappend group_cells($root) $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        fail "[$inst getName] ([$master getName]) is on the clock net [$current getName]"
      }
    }
  }
}

# activity
proc root_pin {root gate} {
  if {$gate eq "NULL"} {
    return [get_ports $root]
  }
  return [sta::db_to_sta_pin [$gate findITerm GCLK]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  return $pins
}
if {[info exists ::env(CDE_VCD)] && $::env(CDE_VCD) ne ""} {
  read_vcd -scope $::env(CDE_SCOPE) $::env(CDE_VCD)
  set activity_source $::env(CDE_VCD)
  if {[info exists ::env(CDE_WRITE_GATE_ACTIVITY)]} {
    set channel [open $::env(CDE_WRITE_GATE_ACTIVITY) w]
    foreach {root net gate} $roots {
      set pin [root_pin $root $gate]
      lassign [get_property $pin activity] density duty origin
      # A clock port keeps its clock's activity.
      if {$origin ne "vcd" && !($gate eq "NULL" && $origin eq "clock")} {
        fail "the activity of $root comes from $origin, not from the dump"
      }
      puts $channel [format "%s %.6f %.4f" $root [expr {$density * 1e-9}] $duty]
    }
    close $channel
  }
} elseif {[info exists ::env(CDE_GATE_ACTIVITY)] && [file isfile $::env(CDE_GATE_ACTIVITY)]} {
  set activity_source $::env(CDE_GATE_ACTIVITY)
  set channel [open $::env(CDE_GATE_ACTIVITY)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      set gate_activity([lindex $line 0]) [lrange $line 1 2]
    }
  }
  close $channel
  foreach {root net gate} $roots {
    if {![info exists gate_activity($root)]} {
      fail "no activity for $root in $::env(CDE_GATE_ACTIVITY)"
    }
    lassign $gate_activity($root) activity duty
    foreach current $group_nets($root) {
      set_power_activity -pins [net_pins $current] -density [expr {1e-3 * $activity}] -duty $duty
    }
  }
} else {
  fail "neither CDE_VCD nor CDE_GATE_ACTIVITY names an activity"
}

# power of each group, with its switching split by the capacitance it drives
proc sink_capacitance {net} {
  set sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_sink [[$iterm getInst] getMaster]]} {
      set pin [sta::db_to_sta_pin $iterm]
      set sum [expr {$sum + [[$pin liberty_port] capacitance $::corner max]}]
    }
  }
  return $sum
}
set parts {internal wire tree_pins sink_pins leakage total}
foreach part $parts {
  set sum($part) 0.0
}
set sum(cells) 0
puts [format "CLOCK_POWER parasitics %s activity %s" $parasitics $activity_source]
puts [format "%-28s %6s %6s %9s %9s %9s %9s %9s %9s %8s" group cells sinks internal wire tree_pins sink_pins \
  leakage total per_ns]
foreach {root net gate} $roots {
  foreach part $parts {
    set part_sum($part) 0.0
  }
  foreach inst $group_cells($root) {
    set sta_inst [sta::db_to_sta_inst $inst]
    lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
      }
    }
    set wire 0.0
    set pins 0.0
    set sinks 0.0
    if {$output_net ne "NULL"} {
      set sta_net [sta::db_to_sta_net $output_net]
      set wire [$sta_net wire_capacitance $corner max]
      set pins [$sta_net pin_capacitance $corner max]
      set sinks [sink_capacitance $output_net]
    }
    set load [expr {$wire + $pins}]
    if {$load > 0} {
      set part_sum(wire) [expr {$part_sum(wire) + $switching * $wire / $load}]
      set part_sum(sink_pins) [expr {$part_sum(sink_pins) + $switching * $sinks / $load}]
      set part_sum(tree_pins) [expr {$part_sum(tree_pins) + $switching * ($pins - $sinks) / $load}]
    }
    set master [[$inst getMaster] getName]
    if {![info exists master_sum($master)]} {
      set master_sum($master) {0 0.0 0.0}
    }
    lassign $master_sum($master) count master_internal master_total
    set master_sum($master) [list [incr count] [expr {$master_internal + $internal}] [expr {$master_total + $total}]]
    set part_sum(internal) [expr {$part_sum(internal) + $internal}]
    set part_sum(leakage) [expr {$part_sum(leakage) + $leakage}]
    set part_sum(total) [expr {$part_sum(total) + $total}]
  }
  lassign [get_property [root_pin $root $gate] activity] density
  set line [format "%-28s %6d %6d" $root [llength $group_cells($root)] $group_sinks($root)]
  foreach part $parts {
    append line [format " %9.4f" [expr {1e3 * $part_sum($part)}]]
    set sum($part) [expr {$sum($part) + $part_sum($part)}]
  }
  puts "$line [format %8.4f [expr {$density * 1e-9}]]"
  incr sum(cells) [llength $group_cells($root)]
}
set line [format "%-28s %6d %6s" "clock network" $sum(cells) ""]
foreach part $parts {
  append line [format " %9.4f" [expr {1e3 * $sum($part)}]]
}
puts $line
foreach master [lsort [array names master_sum]] {
  lassign $master_sum($master) count master_internal master_total
  puts [format "CELL %-24s %5d internal_mw %.4f total_mw %.4f" $master $count [expr {1e3 * $master_internal}] \
    [expr {1e3 * $master_total}]]
}
set split [expr {$sum(internal) + $sum(wire) + $sum(tree_pins) + $sum(sink_pins) + $sum(leakage)}]
if {abs($split - $sum(total)) > 1e-3 * $sum(total)} {
  fail [format "the parts add up to %.4f mW against %.4f mW" [expr {1e3 * $split}] [expr {1e3 * $sum(total)}]]
}
# The registers' own internal power follows the slew at their clock pins.
set register_internal 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set register_internal [expr {$register_internal + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $corner] 0]}]
    incr registers
  }
}
puts [format "CLOCK_POWER registers %d internal_mw %.4f" $registers [expr {1e3 * $register_internal}]]
puts [format "CLOCK_POWER total_mw %.4f internal_mw %.4f wire_mw %.4f tree_pins_mw %.4f sink_pins_mw %.4f leakage_mw %.4f cells %d" \
  [expr {1e3 * $sum(total)}] [expr {1e3 * $sum(internal)}] [expr {1e3 * $sum(wire)}] [expr {1e3 * $sum(tree_pins)}] \
  [expr {1e3 * $sum(sink_pins)}] [expr {1e3 * $sum(leakage)}] $sum(cells)]
