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

# Midpoint of the early and late arrival of a rising clock edge at a pin, in ps
proc ::scan_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at $pin_name"
}

# Sort key of a leaf net for CDE_SCAN_LEAF_ORDER 2: its branch from the root
# down, each level by descending arrival at the fast corner. A chain then
# walks the tree depth first, so two leaves in a row share most of their
# clock path, and where it steps to another branch it steps to an earlier one.
proc ::scan_tree_key {leaf_name} {
  global scan_key_cache
  if {[info exists scan_key_cache($leaf_name)]} {
    return $scan_key_cache($leaf_name)
  }
  set block [ord::get_db_block]
  set parts {}
  set net [$block findNet $leaf_name]
  while {$net ne "NULL"} {
    set arrival 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [::scan_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" fast]
      }
    }
    set parts [linsert $parts 0 [format "%09.3f_%s" [expr {1000.0 - $arrival}] [$net getName]]]
    set net [::cde_feeding_net $net]
  }
  set scan_key_cache($leaf_name) [join $parts |]
  return $scan_key_cache($leaf_name)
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
  if {$::env(CDE_SCAN_LEAF_ORDER) == 2} {
    set keyed [lmap leaf $leaves {list $leaf [::scan_tree_key $leaf]}]
    set leaves [lmap entry [lsort -ascii -index 1 $keyed] {lindex $entry 0}]
  }

  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $by_leaf $leaf]
  }
  # In tree order the first leaf is the latest one, and scan_in's hold counts
  # from the mean arrival, so the part's old first flop stays first.
  if {$::env(CDE_SCAN_LEAF_ORDER) == 2} {
    set first [lindex $members 0]
    set order [linsert [lsearch -all -inline -not -exact $order $first] 0 $first]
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

if {$::env(CDE_SCAN_LEAF_ORDER) == 2} {
  estimate_parasitics -placement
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
