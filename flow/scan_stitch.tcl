# Scan chain stitching by location (POST_GLOBAL_PLACE_TCL)
#
# The scan flops are parted into CDE_SCAN_CHAINS chains whose lengths differ
# by one at most. cfg_clk flops go last, at the end of the southern chains,
# behind a DLLx1 lockup latch on the clk side, so a chain passes from clk to
# cfg_clk once at most. The clk flops fill the chains in bands from the south,
# and each chain runs west to east through its band. No chain ends on the
# first stage of a synchronizer. scan_in[i] and scan_out[i] belong to chain i.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(CDE_SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc is_flop {inst} {
  expr {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]}
}

# The clock port that reaches a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
  upvar #0 clock_of_net clock_of_net
  set start $net
  while {![dict exists $clock_of_net $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set clock_of_net $net [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[lindex [lmap term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set term
      }] 0] getNet]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
  dict set clock_of_net $start [dict get $clock_of_net $net]
  return [dict get $clock_of_net $net]
}

# The flop behind a data net, through buffers and inverters, or NULL.
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![is_buffer $inst]} { return NULL }
    set net [[lindex [lmap term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }] 0] getNet]
  }
  return NULL
}

# The net that a port's signal reaches behind the input buffers that the flow put on it.
proc behind_input_buffers {net} {
  while 1 {
    set sinks [lmap term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      return $net
    }
    set output [lindex [lmap term [[[lindex $sinks 0] getInst] getITerms] {
      if {![$term isOutputSignal]} continue
      set term
    }] 0]
    if {[$output getNet] eq "NULL"} { return $net }
    set net [$output getNet]
  }
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set ::clock_of_net [dict create]
set domains [dict create clk {} cfg_clk {}]
set first_stage [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
  dict set domain_of $inst $port
  lappend flops $inst
}

# first stages of synchronizers: D comes from a flop of the other domain
foreach inst $flops {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  set source_clock [clock_port [[$source findITerm CLK] getNet]]
  if {$source_clock ne [dict get $domain_of $inst]} {
    dict set first_stage $inst 1
  }
}

# chain lengths
set total [llength $flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# cfg_clk flops take the tails of the southern chains
set cfg_flops [lsort -command {apply {{a b} {
  lassign [location_of $a] ax ay
  lassign [location_of $b] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
}}} [dict get $domains cfg_clk]]
set cfg_share {}
set left [llength $cfg_flops]
foreach size $sizes {
  set take [expr {min($size, $left)}]
  lappend cfg_share $take
  set left [expr {$left - $take}]
}

# clk flops in bands from the south
set clk_flops [lsort -command {apply {{a b} {
  lassign [location_of $a] ax ay
  lassign [location_of $b] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
}}} [dict get $domains clk]]

set by_x {apply {{a b} {
  lassign [location_of $a] ax ay
  lassign [location_of $b] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
}}}

set chains {}
set clk_next 0
set cfg_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cfg_take [lindex $cfg_share $chain]
  set clk_take [expr {[lindex $sizes $chain] - $cfg_take}]
  set clk_part [lsort -command $by_x [lrange $clk_flops $clk_next [expr {$clk_next + $clk_take - 1}]]]
  set cfg_part [lsort -command $by_x [lrange $cfg_flops $cfg_next [expr {$cfg_next + $cfg_take - 1}]]]
  incr clk_next $clk_take
  incr cfg_next $cfg_take

  # end on a flop that is no first stage
  set tail [expr {[llength $cfg_part] ? "cfg_part" : "clk_part"}]
  set part [set $tail]
  for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [lindex $part $index]]} break
  }
  if {$index < 0} {
    error "chain $chain would end on a synchronizer's first stage"
  }
  set $tail [concat [lreplace $part $index $index] [list [lindex $part $index]]]
  lappend chains [list $clk_part $cfg_part]
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] clk_part cfg_part
  set members [concat $clk_part $cfg_part]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [behind_input_buffers [$in_port getNet]]
  set link 0
  foreach inst $members {
    if {$inst eq [lindex $cfg_part 0] && [llength $clk_part]} {
      # lockup latch, transparent while the clk side is low
      set last_clk [lindex $clk_part end]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$last_clk findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[location_of $inst]
      $lockup setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_link_${chain}_$link"]
    incr link
  }

  # scan_out[i] takes the last flop in place of its tie
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  set driver [driver_of $port_net]
  set last [lindex $members end]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [lmap term [[$driver getInst] getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }] 0]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set drive [odb::dbInst_create $block $buffer_master "scan_out_drive_$chain"]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $port_net
    $drive setLocation {*}[location_of $last]
    $drive setPlacementStatus PLACED
  }
  puts $report "chain $chain: [llength $members] flops, [llength $clk_part] on clk then [llength $cfg_part] on cfg_clk, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

# ties and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

puts "Stitched $total scan flops into $chain_count chains of [lindex $sizes end] to [lindex $sizes 0]"
