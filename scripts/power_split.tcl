# Standard-cell power by class from one activity file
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

  set sum {}
  foreach part $class_power($class) figure [sta::instance_power $inst $corner] {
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
