# Hold buffers of a database, one line each, for hold_classes.py
#
# Every instance whose name starts with "hold" is a buffer of the hold repair.
# Each chain of them is followed down to its first sink and up to its driver,
# and the worst hold path through that sink is reported in the mode whose
# constraints CDE_MODE_SDC gives, with the Liberty files CDE_LIBS of one
# corner and its parasitics CDE_SPEF.

read_db $::env(CDE_DB)
set block [ord::get_db_block]

proc ::is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# driver of a chain: up through hold buffers
proc ::chain_driver {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none ""] }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set up [$driver getInst]
    if {![::is_hold_buffer $up]} { return [list iterm $driver] }
    set inst $up
  }
}

# sinks of a chain: down through hold buffers
proc ::chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set down [$iterm getInst]
      if {[::is_hold_buffer $down]} {
        lappend queue $down
      } else {
        lappend sinks [list iterm $iterm]
      }
    }
  }
  return $sinks
}

# one line per hold buffer: its first sink, its driver and the worst hold
# path through that sink in the mode whose constraints are loaded
foreach lib $::env(CDE_LIBS) {
  read_liberty $lib
}
if {$::env(CDE_SPEF) ne ""} {
  read_spef $::env(CDE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CDE_MODE_SDC)

set out [open $::env(CDE_OUT) w]
foreach inst [$block getInsts] {
  if {![::is_hold_buffer $inst]} continue
  lassign [::chain_driver $inst] driver_kind driver
  set driver_name [expr {$driver_kind eq "iterm" ? "[[$driver getInst] getName]/[[$driver getMTerm] getName]" : $driver}]
  set driver_master [expr {$driver_kind eq "iterm" ? [[[$driver getInst] getMaster] getName] : $driver_kind}]
  set sinks [::chain_sinks $inst]
  if {![llength $sinks]} continue
  lassign [lindex $sinks 0] kind object
  if {$kind eq "port"} {
    set sink_name $object
    set sink_master port
    set pin [get_ports $object]
  } else {
    set sink_name "[[$object getInst] getName]/[[$object getMTerm] getName]"
    set sink_master [[[$object getInst] getMaster] getName]
    set pin [get_pins $sink_name]
  }
  set slack none
  set start none
  set start_clock none
  set end_clock none
  set through [expr {$kind ne "port" && ![regexp {^(SDFH|DFF|DLL|fakeram)} $sink_master]}]
  set paths [expr {$through ? [find_timing_paths -through $pin -path_delay min -group_path_count 1]
                            : [find_timing_paths -to $pin -path_delay min -group_path_count 1]}]
  foreach path $paths {
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property $path startpoint_clock]
    set start_clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set clock [get_property $path endpoint_clock]
    set end_clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
  puts $out [join [list [$inst getName] $sink_name $sink_master $driver_name $driver_master $slack $start $start_clock $end_clock] "\t"]
}
close $out
