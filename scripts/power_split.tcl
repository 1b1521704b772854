# Standard-cell power by class, and register and clock power by unit, from one
# activity file
#
# The environment is that of power_report.tcl, and CDE_ACTIVITY names the
# activity in the printed lines.

if {![info exists ::env(CDE_ACTIVITY)] || ![regexp {^\w+$} $::env(CDE_ACTIVITY)]} {
  puts "FAIL power_split no activity name in CDE_ACTIVITY"
  exit 1
}
set activity $::env(CDE_ACTIVITY)

proc fail {message} {
  puts "FAIL power_split_$::activity $message"
  exit 1
}

foreach name {CDE_DB CDE_SDC CDE_VCD CDE_SCOPE CDE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach name {CDE_DB CDE_SDC CDE_VCD} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
if {[info exists ::env(CDE_SPEF)] && $::env(CDE_SPEF) ne "" && ![file isfile $::env(CDE_SPEF)]} {
  fail "CDE_SPEF $::env(CDE_SPEF) is missing"
}

# The design, its activity and the standard-cell total come from the power
# report itself, so the split is held against the figure that it prints.
source [file join [file dirname [file normalize [info script]]] power_report.tcl]
set report_cells [expr {$total - $macro - $pad}]

# activity annotation
with_output_to_variable annotation { report_activity_annotation }
set counts [dict create vcd 0]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> kind pins]} {
    dict set counts $kind $pins
  }
}
if {![dict exists $counts unannotated]} {
  fail "no annotation counts in the report"
}
set annotated [dict get $counts vcd]
set share [expr {100.0 * $annotated / max(1, $annotated + [dict get $counts unannotated])}]
if {$share < 95.0} {
  fail [format "activity %.1f %% of pins annotated from %s, 95 %% or more wanted" $share $::env(CDE_VCD)]
}
puts [format "PASS power_split_%s_activity %.1f %% of pins annotated, 95 %% or more wanted" $activity $share]

# Cells by class. Physical-only cells (taps, fill, decaps) have no Liberty
# model, so they carry no power in either total and are only counted.
set corner [sta::cmd_corner]
set classes {clock registers hold other}
foreach class [concat $classes macros] {
  set class_power($class) {0.0 0.0 0.0 0.0}
  set class_cells($class) 0
}
set gates 0
set unmodelled 0
set strays {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr unmodelled
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$db_inst getName]

  set drives_clock 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      set drives_clock 1
    }
  }
  $pins finish

  if {[$master isBlock]} {
    set class macros
  } elseif {[string match ICG* [$master getName]]} {
    set class clock
    incr gates
  } elseif {[$master isSequential]} {
    set class registers
  } elseif {$drives_clock} {
    set class clock
  } elseif {[string match hold* $name]} {
    set class hold
    if {![$cell is_buffer]} {
      lappend strays "$name ([$master getName]) is named as a hold buffer but is not a buffer"
    }
  } else {
    set class other
  }
  if {[string match macro_clock_* $name] && $class ne "clock"} {
    lappend strays "SRAM clock buffer $name is not in the clock network"
  }

  set figures [sta::instance_power $inst $corner]
  set cell_class($db_inst) $class
  if {$class in {registers clock other}} {
    set cell_power($db_inst) $figures
  }
  set sum {}
  foreach part $class_power($class) figure $figures {
    lappend sum [expr {$part + $figure}]
  }
  set class_power($class) $sum
  incr class_cells($class)
}

# The four classes together make the standard-cell row.
set class_power(standard) {0.0 0.0 0.0 0.0}
set class_cells(standard) 0
foreach class $classes {
  set sum {}
  foreach part $class_power(standard) figure $class_power($class) {
    lappend sum [expr {$part + $figure}]
  }
  set class_power(standard) $sum
  incr class_cells(standard) $class_cells($class)
}

foreach class [concat $classes standard macros] {
  lassign $class_power($class) internal switching leakage class_total
  puts [format "SPLIT %s %s internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f cells %d" \
    $activity $class [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * $class_total}] $class_cells($class)]
}
puts "NOTE $unmodelled physical-only cells without a Liberty model, $gates clock gates"

# checks
if {[llength $strays] > 0} {
  foreach stray [lrange $strays 0 9] {
    puts "NOTE $stray"
  }
  fail "[llength $strays] cells do not fit their class"
}
if {$gates == 0} {
  fail "no clock gate (ICG*) in the database"
}
if {$class_cells(clock) == $gates} {
  fail "no clock buffer or inverter drives a clock net"
}
if {$class_cells(registers) == 0} {
  fail "no register in the database"
}
if {$report_cells <= 0} {
  fail "no standard-cell power in the report ($report_cells W)"
}

set split_cells [lindex $class_power(standard) 3]
set difference [expr {100.0 * ($split_cells - $report_cells) / $report_cells}]
puts [format "SPLIT %s report total_mw %.4f difference_pct %.5f" $activity [expr {1e3 * $report_cells}] $difference]
set summary [format "classes add up to %.4f mW, the report gives %.4f mW, %.5f %% apart, under 0.1 %% wanted" \
  [expr {1e3 * $split_cells}] [expr {1e3 * $report_cells}] $difference]
if {abs($difference) >= 0.1} {
  fail $summary
}
set macro_split [lindex $class_power(macros) 3]
if {abs($macro_split - $macro) > 1e-3 * max($macro, 1e-9)} {
  fail [format "macros add up to %.4f mW, the report gives %.4f mW" [expr {1e3 * $macro_split}] [expr {1e3 * $macro}]]
}
puts "PASS power_split_$activity $summary"

# Registers and clock cells by unit

set units {u_capture u_ifft u_envelope u_history u_upper_queue u_correlator u_lag_accum u_peak u_sweep_ctrl
  u_regs u_cfg_port}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> top] && $top in $::units} {
    return $top
  }
  return ""
}

proc add_figures {name figures} {
  upvar 1 $name sum
  set result {}
  foreach part $sum figure $figures {
    lappend result [expr {$part + $figure}]
  }
  set sum $result
}

proc is_gate {db_inst} {
  string match ICG* [[$db_inst getMaster] getName]
}

# Leaves of a clock cell's fanout, through the buffers and inverters of the
# tree: registers, SRAMs, gates, other cells and output ports.
proc clock_leaves {db_inst} {
  set leaves {}
  set queue {}
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaves port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[info exists ::cell_class($load)] && $::cell_class($load) eq "clock" && ![is_gate $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend leaves $load
      }
    }
  }
  return $leaves
}

foreach row [concat $units outside network] {
  set unit_registers($row) {0.0 0.0 0.0 0.0}
  set unit_clock($row) {0.0 0.0 0.0 0.0}
  set unit_flops($row) 0
  set unit_clock_cells($row) 0
  set unit_unannotated($row) 0
  set unit_constraint_clocked($row) 0
  set unit_edges($row) 0.0
  set unit_changes($row) 0.0
  set unit_logic($row) {0.0 0.0 0.0 0.0}
  set unit_logic_cells($row) 0
}

# Other logic by the unit in its name; repair and port buffers and the top's
# own gates have none and go outside.
foreach db_inst [array names cell_power] {
  if {$cell_class($db_inst) ne "other"} continue
  set row [unit_of [$db_inst getName]]
  if {$row eq ""} {
    set row outside
  }
  add_figures unit_logic($row) $cell_power($db_inst)
  incr unit_logic_cells($row)
}

# A clock buffer or inverter goes to a unit only when every leaf below it is a register or SRAM of that unit.
foreach db_inst [array names cell_power] {
  if {$cell_class($db_inst) ne "clock"} continue
  set owner network
  if {[is_gate $db_inst]} {
    foreach leaf [clock_leaves $db_inst] {
      set gated($leaf) 1
    }
  } else {
    set owners {}
    foreach leaf [clock_leaves $db_inst] {
      set unit ""
      if {$leaf ne "port" && [info exists cell_class($leaf)] && $cell_class($leaf) in {registers macros}} {
        set unit [unit_of [$leaf getName]]
      }
      dict set owners $unit 1
    }
    set keys [dict keys $owners]
    if {[llength $keys] == 1 && [lindex $keys 0] ne ""} {
      set owner [lindex $keys 0]
    }
  }
  add_figures unit_clock($owner) $cell_power($db_inst)
  incr unit_clock_cells($owner)
}

# Clock edges and output changes of each flop. The clock pins on the
# ungated branches of clk and cfg_clk carry the constraints' clock activity
# instead of the dump's. The testbench runs both clocks at the constrained
# periods, so these pins are taken as they are and counted apart.
set tops {}
foreach db_inst [array names cell_power] {
  if {$cell_class($db_inst) ne "registers"} continue
  set name [$db_inst getName]
  set row [unit_of $name]
  if {$row eq ""} {
    set row outside
    regexp {^([^.]+)} [string map {\\ {}} $name] -> top
    dict incr tops $top
  }
  add_figures unit_registers($row) $cell_power($db_inst)
  incr unit_flops($row)

  set annotated 0
  set clock_pin [$db_inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    lassign [get_property [sta::db_to_sta_pin $clock_pin] activity] clock_density duty origin
    if {$origin eq "vcd"} {
      set annotated 1
    } elseif {$origin eq "clock" && ![info exists gated($db_inst)]} {
      set annotated 1
      incr unit_constraint_clocked($row)
    }
  }
  set changes -1
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [get_property [sta::db_to_sta_pin $iterm] activity] density duty origin
    if {$origin ne "vcd"} {
      set annotated 0
    }
    set changes [expr {max($changes, $density)}]
  }
  if {!$annotated || $changes < 0} {
    incr unit_unannotated($row)
    continue
  }
  set unit_edges($row) [expr {$unit_edges($row) + $clock_density / 2}]
  set unit_changes($row) [expr {$unit_changes($row) + $changes}]
}
set outside_names {}
foreach top [lsort [dict keys $tops]] {
  lappend outside_names "$top [dict get $tops $top]"
}
puts "NOTE registers outside the listed units: [expr {[llength $outside_names] ? [join $outside_names {, }] : {none}}]"
set missing {}
foreach unit $units {
  if {$unit_flops($unit) == 0} {
    lappend missing $unit
  }
}
if {[llength $missing] > 0} {
  fail "units no register's name begins with [join [lmap unit $missing {string cat $unit .}] {, }]"
}

# table
proc power_fields {prefix figures} {
  lassign $figures internal switching leakage total
  format "%s_internal_mw %.4f %s_switching_mw %.4f %s_leakage_mw %.4f %s_total_mw %.4f" $prefix [expr {1e3 * $internal}] \
    $prefix [expr {1e3 * $switching}] $prefix [expr {1e3 * $leakage}] $prefix [expr {1e3 * $total}]
}
set sparse {}
foreach row [concat $units outside] {
  set edges [expr {1e-9 * $unit_edges($row)}]
  set changes [expr {1e-9 * $unit_changes($row)}]
  set unchanged -
  if {$edges > 0} {
    set unchanged [format %.2f [expr {100.0 * (1.0 - $changes / $edges)}]]
  }
  set line "UNIT $activity $row flops $unit_flops($row) [power_fields reg $unit_registers($row)]"
  if {$row ne "outside"} {
    append line " clock_cells $unit_clock_cells($row) [power_fields clock $unit_clock($row)]"
  }
  append line [format " clock_edges_per_ns %.4f changes_per_ns %.4f unchanged_pct %s unannotated %d constraint_clocked %d" \
    $edges $changes $unchanged $unit_unannotated($row) $unit_constraint_clocked($row)]
  append line " logic_cells $unit_logic_cells($row) [power_fields logic $unit_logic($row)]"
  puts $line
  if {$row ne "outside" && $unit_unannotated($row) > 0.05 * $unit_flops($row)} {
    lappend sparse [format "%s %d of %d" $row $unit_unannotated($row) $unit_flops($row)]
  }
}
puts "UNIT $activity network clock_cells $unit_clock_cells(network) [power_fields clock $unit_clock(network)]"

# sums against the classes
set register_sum {0.0 0.0 0.0 0.0}
set clock_sum {0.0 0.0 0.0 0.0}
set logic_sum {0.0 0.0 0.0 0.0}
set flop_count 0
set clock_count 0
set logic_count 0
foreach row [concat $units outside network] {
  add_figures register_sum $unit_registers($row)
  add_figures clock_sum $unit_clock($row)
  add_figures logic_sum $unit_logic($row)
  incr flop_count $unit_flops($row)
  incr clock_count $unit_clock_cells($row)
  incr logic_count $unit_logic_cells($row)
}
set summaries {}
foreach class {registers clock other} sum [list $register_sum $clock_sum $logic_sum] \
    count [list $flop_count $clock_count $logic_count] {
  set class_total [lindex $class_power($class) 3]
  set unit_total [lindex $sum 3]
  set difference [expr {100.0 * ($unit_total - $class_total) / max($class_total, 1e-12)}]
  set summary [format "%s by unit %.4f mW in %d cells, class %.4f mW in %d cells, %.5f %% apart" $class \
    [expr {1e3 * $unit_total}] $count [expr {1e3 * $class_total}] $class_cells($class) $difference]
  if {abs($difference) >= 0.1 || $count != $class_cells($class)} {
    fail "units $summary, under 0.1 % and the same cells wanted"
  }
  lappend summaries $summary
}
if {[llength $sparse] > 0} {
  fail "units flops without activity from the dump: [join $sparse {, }], 5 % or fewer wanted"
}
puts "PASS power_split_${activity}_units [join $summaries {; }]"
