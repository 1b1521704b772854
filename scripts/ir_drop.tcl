# Static IR drop of each rail, fed where the top level lands on the M9 straps

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CDE_DB CDE_SDC CDE_SPEF CDE_VCD CDE_SCOPE CDE_WORK CDE_FEED CDE_FEED_PITCH CDE_FEED_OFFSET
              CDE_FEED_SIZE CDE_SHARE_PCT CDE_LIMIT_PCT CDE_SRAM_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "ir_inputs $name is not set"
  }
}
foreach name {CDE_DB CDE_SDC CDE_SPEF CDE_VCD} {
  if {![file isfile $::env($name)]} {
    fail "ir_inputs $name $::env($name) is missing"
  }
}
set work $::env(CDE_WORK)
file mkdir $work
set volts 0.7
set supply [dict create VDD $volts VSS 0.0]
set share $::env(CDE_SHARE_PCT)
set limit $::env(CDE_LIMIT_PCT)

# typical corner, as the power figures

set library_corner TT
set sdc_copy [file join $work typical.sdc]
source [file join [file dirname [file normalize [info script]]] corner_design.tcl]

# resistance

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform leaves M8 and M9 without resistance. They get the sign-off's
# 0.4 ohm a square (0.01 kohm/um at the 0.04 um minimum width), a little above
# the extraction rules' values in the flow's own report.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
read_spef $::env(CDE_SPEF)

# workload activity

read_vcd -scope $::env(CDE_SCOPE) $::env(CDE_VCD)
tee -variable annotation -quiet report_activity_annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missed]} {
  fail "ir_activity no annotation counts in: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missed)}]
if {$annotated_pct < 95.0} {
  fail [format "ir_activity only %.1f %% of pins have activity from %s" $annotated_pct $::env(CDE_VCD)]
}
puts [format "NOTE activity of %.1f %% of pins from %s" $annotated_pct $::env(CDE_VCD)]

# SRAM currents
#
# Each SRAM draws the specified current in place of the power that its
# generated Liberty gives. That power is about 3 mW a macro over the load
# window, whatever its size, seven times the slice buffers' 0.4 mW.

set sram_mw [dict create {*}$::env(CDE_SRAM_MW)]
set block [ord::get_db_block]
set srams 0
set liberty 0.0
set specified 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_mw $master]} continue
  set name [$inst getName]
  set liberty [expr {$liberty + [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]}]
  set watts [expr {1e-3 * [dict get $sram_mw $master]}]
  set_pdnsim_inst_power -inst $name -power $watts
  set specified [expr {$specified + $watts}]
  incr srams
}
if {$srams != 10} {
  fail "ir_srams $srams SRAMs found, 10 expected"
}
puts [format "NOTE %d SRAMs draw %.1f mW as specified, in place of %.1f mW from Liberty" \
  $srams [expr {1e3 * $specified}] [expr {1e3 * $liberty}]]

# source points
#
# The top level's horizontal straps cross every M9 strap of the block and
# land on it with a via array. VDD crossings sit at the offset plus whole
# pitches, VSS ones half a pitch further. "corner" keeps only the crossing
# nearest the die's origin, for the negative test, and "pins" feeds each
# rail over the whole length of its pins, as the sign-off does by default.

set pitch $::env(CDE_FEED_PITCH)
set size $::env(CDE_FEED_SIZE)
set dbu [$block getDbUnitsPerMicron]
set toml [open [file join $work sources.toml] w]
puts $toml "# Supply connection of the top level for the sign-off's drop analysis, written by"
puts $toml "# scripts/ir_drop.tcl (make ir-drop) from the M9 pins of the routed layout"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set offset [expr {$::env(CDE_FEED_OFFSET) + ($net eq "VSS" ? $pitch / 2.0 : 0.0)}]
  set points {}
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        for {set y $offset} {$y <= $y1} {set y [expr {$y + $pitch}]} {
          if {$y >= $y0} { lappend points [list $x $y] }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    fail "ir_sources $net has no M9 pin shape under the source points"
  }
  if {$::env(CDE_FEED) eq "pins"} {
    dict set feeds $net "all pin shapes"
    continue
  } elseif {$::env(CDE_FEED) eq "corner"} {
    set nearest [lindex $points 0]
    foreach point $points {
      if {[lindex $point 0] + [lindex $point 1] < [lindex $nearest 0] + [lindex $nearest 1]} {
        set nearest $point
      }
    }
    set points [list $nearest]
  } elseif {$::env(CDE_FEED) ne "straps"} {
    fail "ir_sources unknown feed $::env(CDE_FEED)"
  }
  set channel [open [file join $work $net.vsrc] w]
  set entries {}
  foreach point $points {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $size [dict get $supply $net]]
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  close $channel
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  dict set feeds $net [expr {[llength $points] == 1 ? "1 source point" : "[llength $points] source points"}]
}
close $toml

# analysis, one rail at a time

set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $supply $net]
  if {[catch {
    set command [list analyze_power_grid -net $net -voltage_file [file join $work $net.voltage.csv] \
      -error_file [file join $work $net.error.rpt]]
    if {$::env(CDE_FEED) ne "pins"} {
      lappend command -vsrc [file join $work $net.vsrc]
    }
    tee -variable report $command
  } message]} {
    fail "ir_drop_$net the analysis stopped: $message"
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report -> watts]} {
    fail "ir_drop_$net no drop in the analysis report"
  }

  # where the worst pin is, from the voltage file
  set channel [open [file join $work $net.voltage.csv]]
  gets $channel
  set worst -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set pin_drop [expr {abs([dict get $supply $net] - $voltage)}]
    if {$pin_drop > $worst} {
      set worst $pin_drop
      set place [format "%s (%.1f, %.1f)" [string map {\\ {}} $inst] $x $y]
    }
  }
  close $channel
  if {$worst < 0} {
    fail "ir_drop_$net the voltage file is empty"
  }

  set drop_pct [expr {100.0 * $drop / $volts}]
  set verdict [expr {$drop_pct <= $share ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s ir_drop_%s %.2f %% (%.1f mV) at %s, block share %.2f %% of the %.0f %% limit; %.1f mW, %s" \
    $verdict $net $drop_pct [expr {1e3 * $drop}] $place $share $limit [expr {1e3 * $watts}] [dict get $feeds $net]]
}
exit $failed
