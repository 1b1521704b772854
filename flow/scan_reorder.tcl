# Scan chain order by clock leaf, after the clock tree (sourced by POST_CTS_TCL)
#
# The stitch orders each chain by location, before the tree exists, so about
# half of the links join flops on different leaf nets. Those links see the
# skew and the derated non-common clock path between two leaves, and needed
# most of the scan hold buffers. Here each chain keeps its flops, its length,
# its lockup latch and its last flop, and is reordered so that the flops of
# one leaf net follow each other. Leaves are taken in the order in which the
# old chain first reached them on average, so the chain still runs through its
# band, and within a leaf the old order stays.

set block [ord::get_db_block]

proc ::scan_is_path_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# The next scan sink after a net, through buffers and inverters: the SI pin of
# a scan flop, the D pin of a lockup latch, or the scan_out port. Returns the
# kind, the object and the net that it sits on.
proc ::scan_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst $current]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst $current]
      }
      if {[::scan_is_path_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list none NULL NULL]
}

proc ::scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Reorder one part of a chain. The members are given in their old order with
# the net that feeds each one's SI, and the part's last member stays last.
proc ::scan_reorder_part {members feeds} {
  set count [llength $members]
  if {$count < 3} { return 0 }
  set last [lindex $members end]

  set rank_sum [dict create]
  set rank_count [dict create]
  set index 0
  foreach inst [lrange $members 0 end-1] {
    set leaf [::scan_leaf $inst]
    dict incr rank_sum $leaf $index
    dict incr rank_count $leaf
    dict lappend by_leaf $leaf $inst
    incr index
  }
  set means {}
  foreach leaf [dict keys $rank_count] {
    lappend means [list $leaf [expr {double([dict get $rank_sum $leaf]) / [dict get $rank_count $leaf]}]]
  }
  set leaves [lmap entry [lsort -real -index 1 $means] {lindex $entry 0}]

  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $by_leaf $leaf]
  }
  lappend order $last

  # Each member's scan output is the net that fed its old successor's SI.
  set output_of [dict create]
  for {set position 0} {$position < $count - 1} {incr position} {
    dict set output_of [lindex $members $position] [lindex $feeds [expr {$position + 1}]]
  }
  set first_feed [lindex $feeds 0]
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set previous ""
  set crossings 0
  foreach inst $order {
    if {$previous eq ""} {
      [$inst findITerm SI] connect $first_feed
    } else {
      [$inst findITerm SI] connect [dict get $output_of $previous]
      if {[::scan_leaf $previous] ne [::scan_leaf $inst]} { incr crossings }
    }
    set previous $inst
  }
  return $crossings
}

# Loads left without a sink: buffers and inverters that only fed an old SI
proc ::scan_sweep_orphans {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![::scan_is_path_cell $inst] || [[$inst getMaster] getType] ne "CORE"} continue
      if {[$inst isDoNotTouch]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq ""} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {[$net getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set links_before 0
set links_after 0
for {set chain 0} {$chain < $::env(CDE_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parts {}
  set members {}
  set feeds {}
  while 1 {
    lassign [::scan_next $net] kind object feed
    if {$kind eq "flop"} {
      lappend members $object
      lappend feeds $feed
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      lappend parts [list $members $feeds]
      set members {}
      set feeds {}
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "port"} {
      lappend parts [list $members $feeds]
      break
    } else {
      error "scan chain $chain breaks after [llength $members] flops"
    }
  }

  set all {}
  set clk_count 0
  set cfg_count 0
  foreach part $parts {
    lassign $part part_members part_feeds
    for {set index 1} {$index < [llength $part_members]} {incr index} {
      if {[::scan_leaf [lindex $part_members $index]] ne [::scan_leaf [lindex $part_members [expr {$index - 1}]]]} {
        incr links_before
      }
    }
    incr links_after [::scan_reorder_part $part_members $part_feeds]
    lappend all {*}$part_members
  }
  if {[llength $parts] == 2} {
    set clk_count [llength [lindex $parts 0 0]]
    set cfg_count [llength [lindex $parts 1 0]]
  } else {
    set clk_count [llength $all]
  }

  # first and last member in the new order
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [::scan_next $net] kind first feed
  puts $report "chain $chain: [llength $all] flops, $clk_count on clk then $cfg_count on cfg_clk, from [$first getName] to [[lindex $all end] getName]"
}
close $report

set removed [::scan_sweep_orphans $block]
puts "Scan links between leaf nets: $links_before before the reorder, $links_after after; $removed unloaded buffers removed"
