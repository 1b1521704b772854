# Clock tree plan of release 1.2 (PRE_CTS_TCL of the flow variants r12, r13 and r15)

set block [ord::get_db_block]
set core [$block getCoreArea]

# coarse gates at the clock pin
# CDE_COARSE_GATES names the coarse gates where the design also has fine ones.
# Every unit's tree starts at the pin in any case, so the gates stand right
# inside it, in rows just above the core's south edge. The port then drives a
# few microns of wire, no ungated buffer stands in front of a gate, and while
# the estimator is disarmed only that stub and the register file's tree toggle.
# With CDE_GATE_PLACEMENT = unit the gates stay where placement put them,
# beside their units; that cost more clock power at full load (run 030).
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(CDE_GATE_OFFSET)]}]
set gates {}
set fine_gates {}
set coarse_pattern [expr {[info exists ::env(CDE_COARSE_GATES)] ? $::env(CDE_COARSE_GATES) : "*"}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match $coarse_pattern [$inst getName]]} {
      lappend gates $inst
    } else {
      lappend fine_gates $inst
    }
  }
}
if {![llength $gates]} {
  error "no clock gate in the design"
}

# The wrapper instantiates the smallest gate. Each one drives the root of a
# tree that crosses most of the core, so it is sized up here.
set gate_master [[ord::get_db] findMaster $::env(CDE_GATE_MASTER)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(CDE_GATE_MASTER)"
}
set columns [expr {int(ceil(sqrt([llength $gates])))}]
set step [ord::microns_to_dbu $::env(CDE_GATE_PITCH)]
for {set index 0} {$index < [llength $gates]} {incr index} {
  set inst [lindex $gates $index]
  $inst swapMaster $gate_master
  if {$::env(CDE_GATE_PLACEMENT) eq "pin"} {
    $inst setLocation [expr {$root_x + ($index % $columns - $columns / 2) * $step}] \
      [expr {$root_y + ($index / $columns) * $step}]
  }
}

# fine gates beside their registers
# A fine gate drives one register group of a unit. It goes to the centre of
# the registers on its gated net, so that its own tree stays short, and the
# coarse tree reaches it as one more sink.
foreach inst $fine_gates {
  if {[info exists ::env(CDE_FINE_GATE_MASTER)]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CDE_FINE_GATE_MASTER)]
  }
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
  if {!$registers} {
    error "[$inst getName] drives no register"
  }
  $inst setLocation [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]
}
detailed_placement
foreach inst $fine_gates {
  set loads [llength [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]]
  puts [format "fine gate %s (%s) at %.2f %.2f, %d loads" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}] $loads]
}

# The tree builder would move the gates back beside their units: they stay locked.
foreach inst $gates {
  $inst setPlacementStatus LOCKED
  puts [format "%s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}]]
}

# planned arrivals
# The tree builds a pin's clock latency as skew (tools/tools.mk). The SRAMs
# hold their inputs for 50 ps, so each one stays on its unit's gated net and
# is clocked ahead of the flops around it by the lead that CDE_SRAM_LEAD gives
# its cell. Only the history banks get one: they take 264 write pins each
# from flops a few microns away, and without it they needed some 500 hold
# buffers. The slice buffers and the lag banks stand at the west and east
# edges, where a lead would delay every other tree, and their write pins
# needed few hold buffers without one. The spectrum arrives at the mean clock
# arrival with no minimum delay, so the registers that take it are clocked
# CDE_INPUT_LEAD ahead. Every lead is at the slow corner. A lead of "after"
# takes the cell's clock pins off the tree, to be hung on it afterwards as in
# release 1.1 (flow/post_cts.tcl).
set ::cde_macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  if {![dict exists $::env(CDE_SRAM_LEAD) $master]} {
    error "CDE_SRAM_LEAD gives no lead for $master"
  }
  set lead [dict get $::env(CDE_SRAM_LEAD) $master]
  if {$lead eq "after"} {
    set pin [$inst findITerm clk]
    lappend ::cde_macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
    puts "[$inst getName] ($master) off the tree, hung on it after"
    continue
  }
  if {$lead > 0} {
    set_clock_latency [expr {-$lead}] [get_pins [$inst getName]/clk]
  }
  puts "[$inst getName] ($master) $lead ps ahead"
}

set input_pins {}
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]]} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend input_pins [$inst getName]/CLK
      }
    }
  }
}
set input_pins [lsort -unique $input_pins]
if {![llength $input_pins]} {
  error "no register behind the spectrum inputs"
}
if {$::env(CDE_INPUT_LEAD) > 0} {
  set_clock_latency [expr {-$::env(CDE_INPUT_LEAD)}] [get_pins $input_pins]
}
puts "[llength $input_pins] spectrum input registers $::env(CDE_INPUT_LEAD) ps ahead"
