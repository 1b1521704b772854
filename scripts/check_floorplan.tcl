# Floorplan and scan checks on a DEF of the flow
#
# CDE_DEF names the DEF and CDE_STAGE says which: "floorplan" (after the power
# grid) or "placed" (after detailed placement, with the scan chains). The
# targets and margins come from flow/config.mk. One line per check, PASS or
# FAIL, and the script exits 1 on any FAIL.
# "routed" takes the routed DEF and checks its wires and vias as well.

set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(CDE_STAGE)
set failures 0

proc result {ok name detail} {
  global failures
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# settings of the flow: the flow variant's own value where make passes one
# (FLOW_SETTING_<name>), since a value set inside a variant's block of
# flow/config.mk differs from the last one in the file
set settings [dict create]
set channel [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  global settings
  if {[info exists ::env(FLOW_SETTING_$name)]} {
    return $::env(FLOW_SETTING_$name)
  }
  if {![dict exists $settings $name]} {
    result 0 settings "flow/config.mk has no $name"
    exit 1
  }
  dict get $settings $name
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_32x46 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(CDE_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
# A DEF keeps no core area, and the rows, cut around the macros, understate it:
# the core is the die less the flow's margin.
set die [$block getDieArea]
set margin [ord::microns_to_dbu [setting CORE_MARGIN]]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_width [expr {[um [$core xMax]] - [um [$core xMin]]}]
set core_height [expr {[um [$core yMax]] - [um [$core yMin]]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# utilization at the start: cells, taps and macros over the core, with each
# scan flop counted as the flop that synthesis gave
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
      set master [$db findMaster "DFFHQNx${drive}_ASAP7_75t_$threshold"]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  set target [setting CDE_CORE_UTILIZATION]
  result [expr {abs($utilization - $target) <= 2.0}] utilization \
    [format "%.1f %% of %.0f um2, target %s %% within 2 points" $utilization [expr {$core_width * $core_height}] $target]
}

# aspect
set aspect [expr {$core_height / $core_width}]
result [expr {$aspect >= 1.0 && $aspect <= 1.3}] aspect [format "core %.2f x %.2f um, height over width %.3f, 1.0 to 1.3" $core_width $core_height $aspect]

# macros inside the core and clear of each other
set placement_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend placement_faults "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend placement_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {[llength $macros] == 10 && ![llength $placement_faults]}] macro_placement \
  "[llength $macros] macros, [expr {[llength $placement_faults] ? [join $placement_faults {, }] : {inside the core, no overlap}}]"

# the lag banks in one column flush with the east edge
set lag_faults {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {abs([um [[$inst getBBox] xMax]] - [um [$core xMax]]) > 0.06} {
    lappend lag_faults [$inst getName]
  }
}
result [expr {![llength $lag_faults]}] lag_column \
  [expr {[llength $lag_faults] ? "off the east edge: [join $lag_faults {, }]" : "all four flush with the east edge"}]

# orientation: the pins face the logic
set facing [dict create fakeram_32x46 east fakeram7_64x256 east fakeram7_256x32 west]
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_x0 1e12
  set pins_x1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
    set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
  }
  set side [expr {$pins_x1 - [$box xMin] < [$box xMax] - $pins_x0 ? "west" : "east"}]
  set wanted [dict get $facing [[$inst getMaster] getName]]
  if {$side ne $wanted} {
    lappend turned "[$inst getName] ([$inst getOrient]) faces $side, not $wanted"
  }
}
result [expr {![llength $turned]}] macro_orientation \
  [expr {[llength $turned] ? [join $turned {; }] : "slice buffers and history banks face east, lag banks west"}]

# keep-outs: no cell within the row halo of a macro
set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] macro_keepout "$intruders cells within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a macro"

# the history pin edge: no M9 strap within the clearance
set clear [setting CDE_PIN_EDGE_CLEAR]
set edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend edges [list [um [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]] [um [$box yMin]] [um [$box yMax]]]
}
set close_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      foreach edge $edges {
        lassign $edge x y0 y1
        if {[um [$wire yMin]] < $y1 && [um [$wire yMax]] > $y0 &&
            [um [$wire xMin]] < $x + $clear && [um [$wire xMax]] > $x - $clear} {
          incr close_straps
        }
      }
    }
  }
}
result [expr {$close_straps == 0}] history_pin_edge "$close_straps M9 straps within $clear um of the history pin edge"

# pin sides
set misplaced {}
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} { lappend misplaced $name }
  if {$name eq "clk"} { set clock_x [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
}
result [expr {![llength $misplaced]}] pin_sides \
  [expr {[llength $misplaced] ? "off their edge: [lrange $misplaced 0 9]" : "spectrum on the west edge, the rest on the south edge"}]
set middle [expr {[um [$die xMax]] / 2.0}]
result [expr {$clock_x ne "" && abs($clock_x - $middle) <= 0.05 * [um [$die xMax]]}] clock_pin \
  [format "clk at x %s um, middle %.1f um" $clock_x $middle]

# layers: signals up to the flow's top layer, supply straps on M8 and M9 only
set top_signal [setting MAX_ROUTING_LAYER]
result [expr {$top_signal eq "M7"}] signal_layers "MAX_ROUTING_LAYER is $top_signal, M7 wanted"
# A dbWire has no list of shapes, so on the routed DEF the wires are walked
# with a shape iterator below instead.
if {$stage ne "routed"} {
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr high_signal }
  }
}
result [expr {$high_signal == 0}] signal_wiring "$high_signal signal wires above M7"
}

# routed wires and vias
if {$stage eq "routed"} {
  set wired_nets 0
  set high_signal 0
  set high_vias 0
  set wire_layers {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL" || [[$via getTopLayer] getRoutingLevel] > 7} { incr high_vias }
      } else {
        set layer [$shape getTechLayer]
        dict incr wire_layers [$layer getName]
        if {[$layer getRoutingLevel] > 7} { incr high_signal }
      }
    }
  }
  set layer_list [join [dict keys $wire_layers] {, }]
  result [expr {$wired_nets > 0}] routed_wiring "$wired_nets signal nets with wires, on [expr {$layer_list eq {} ? {no layer} : $layer_list}]"
  result [expr {$wired_nets > 0 && $high_signal == 0}] signal_wiring "$high_signal signal wires above M7"
  result [expr {$wired_nets > 0 && $high_vias == 0}] signal_vias "$high_vias signal vias reaching above M7"
}

set strap_faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set dx [um [expr {[$wire xMax] - [$wire xMin]}]]
      set dy [um [expr {[$wire yMax] - [$wire yMin]}]]
      switch -- $layer {
        M1 - M2 { set ok [expr {$dy <= 0.1}] }
        M8 { set ok [expr {$dx >= $dy}] }
        M9 { set ok [expr {$dy >= $dx}] }
        default { set ok [expr {max($dx, $dy) <= 2.0}] }
      }
      if {!$ok} { lappend strap_faults "[$net getName] $layer $dx x $dy" }
    }
  }
}
result [expr {![llength $strap_faults]}] supply_layers \
  [expr {[llength $strap_faults] ? "[llength $strap_faults] supply wires off their layer, such as [lindex $strap_faults 0]" : "rails on M1 and M2, straps on M8 across and M9 up, only via pads between"}]
set pin_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
result [expr {$pin_layers eq "M9"}] supply_pins "supply pins on [join $pin_layers {, }]"

if {$stage eq "placed"} {
  # scan chains, traced from scan_in through buffers, latches and flops to scan_out
  set chain_count [setting CDE_SCAN_CHAINS]

  # Scan stops behind a net: SI pins, lockup inputs and scan_out ports, through buffers and inverters.
  proc scan_stops {net} {
    set stops {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend stops [list lockup $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
      }
    }
    return $stops
  }

  set lengths {}
  set chain_faults {}
  set seen [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set flops 0
    set lockups 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set stops [scan_stops $net]
      if {[llength $stops] != 1} {
        lappend chain_faults "chain $chain forks or stops after $flops flops"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "flop"} {
        incr flops
        dict incr seen [$object getName]
        set net [[$object findITerm QN] getNet]
      } else {
        incr lockups
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain stops at [$object getName]"
        break
      }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
    }
    if {$lockups > 1} {
      lappend chain_faults "chain $chain has $lockups lockup latches"
    }
    lappend lengths $flops
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set twice [llength [lmap {name count} $seen { if {$count < 2} continue; set name }]]
  result [expr {![llength $chain_faults] && [llength $lengths] == $chain_count}] scan_chains \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "$chain_count chains from scan_in\[i\] to scan_out\[i\], one lockup at most"}]
  result [expr {[dict size $seen] == $scan_flops && $twice == 0}] scan_coverage \
    "[dict size $seen] of $scan_flops scan flops on a chain, $twice on two"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    result [expr {$spread <= 5.0}] scan_balance [format "%d to %d flops, %.1f %% apart, 5 %% at most" $shortest $longest $spread]
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
