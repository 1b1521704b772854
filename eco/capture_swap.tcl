# The capture tree's first buffer from SLVT to LVT, for clock_hold.tcl

# late clock arrivals at SS of the flops of clk, without derates, as the
# sign-off's skew counts them (the slow corner's, the latest of the two)
set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} { lappend flop_pins $pin }
}
set channel [open $::env(CDE_ECO_SDC)]
set ::derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
proc arrivals {pins} {
  unset_timing_derate
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  foreach line $::derates { eval $line }
  return $values
}
proc clock_figures {label} {
  set values [arrivals $::flop_pins]
  set capture [arrivals $::capture_pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set capture_mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  say [format "%s, flow parasitics, SS: flop arrival min %.2f mean %.2f max %.2f ps, skew %.2f ps; capture registers mean %.2f ps, %.2f ps ahead of the mean" \
    $label $low $mean $high [expr {$high - $low}] $capture_mean [expr {$mean - $capture_mean}]]
}

# The capture gate is the coarse gate whose registers are the spectrum
# capture registers; the first buffer below it drives all of them.
set gate [$block findInst {g_gate[0].u_gate.u_icg}]
if {$gate eq "NULL"} { error "no capture gate g_gate\[0\].u_gate.u_icg" }
set gate_net [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm getInst
}]
if {[llength $loads] != 1} { error "the capture gate drives [llength $loads] cells, one tree buffer expected" }
set first_buffer [lindex $loads 0]
set old_master [[$first_buffer getMaster] getName]
if {![regexp {^(BUFx\d+f?)_ASAP7_75t_SL$} $old_master -> size]} {
  error "the first buffer below the capture gate, [$first_buffer getName], is $old_master, no SLVT buffer"
}
set new_master_name ${size}_ASAP7_75t_L
set new_master [[ord::get_db] findMaster $new_master_name]

# the registers below the buffer, through the tree's buffers
set capture_pins {}
set capture_names {}
set capture_macros {}
set nets [list [[$first_buffer findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      lappend capture_pins [get_pins [$inst getName]/CLK]
      lappend capture_names [$inst getName]
    } elseif {[regexp {^fakeram} $master]} {
      lappend capture_macros [$inst getName]
    } else {
      error "the capture tree reaches [$inst getName] ($master)"
    }
  }
}
set outside [lsearch -all -inline -not [concat $capture_names $capture_macros] {u_capture.*}]
if {[llength $outside]} { error "the capture tree clocks registers outside u_capture: [lrange $outside 0 4]" }
say "capture gate [$gate getName]: first buffer [$first_buffer getName] ($old_master), [llength $capture_names] registers and [llength $capture_macros] SRAMs of u_capture below it"

# same pins and routing obstructions, so that no wire changes
proc shapes {master} {
  set result {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the threshold implant layers (LVTN, SLVTP and so on) are what differs
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    if {[regexp {VT[NP]$} $layer_name]} continue
    lappend result [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $result
}
set old_shapes [shapes [$first_buffer getMaster]]
if {$new_master eq "NULL" || [shapes $new_master] ne $old_shapes ||
    [$new_master getWidth] != [[$first_buffer getMaster] getWidth]} {
  error "$new_master_name does not have the pins and size of $old_master"
}

clock_figures "before"
worst "before" max slow
worst "before" min fast

$first_buffer swapMaster $new_master
say "swapped [$first_buffer getName] from $old_master to $new_master_name"
clock_figures "after the swap"
worst "after the swap" max slow
worst "after the swap" min fast
