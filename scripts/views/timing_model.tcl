# Liberty model of the routed block at one corner, and the flat figures it is checked against

foreach library $::env(CDE_LIBS) { read_liberty $library }
read_db $::env(CDE_DB)
read_spef $::env(CDE_SPEF)
read_sdc $::env(CDE_SDC)

set corner $::env(CDE_CORNER)
write_timing_model -library_name cde_$corner -cell_name cde $::env(CDE_OUT)

# flat figures of the same session
set figures [open $::env(CDE_FIGURES) w]
puts $figures "corner $corner"
set block [ord::get_db_block]

# The port delays count from the clock arrival at a reference register.
set channel [open $::env(CDE_SDC)]
set text [read $channel]
close $channel
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pattern "-clock \\\[get_clocks \\{$name\\}\\\]\[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]*)\\}\\\]"
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline -- $pattern $text] {set pin}]]
  if {[llength $pins] != 1} {
    puts "ERROR clock $name has [llength $pins] reference pins in $::env(CDE_SDC)"
    exit 1
  }
  dict set references $name [get_pins [lindex $pins 0]]
}

proc worst {object kind} {
  set values [lmap edge {rise fall} {get_property $object ${kind}_$edge}]
  if {[string match arrival_max* $kind]} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc ports {condition} {
  global figures references
  dict for {name pin} $references {
    puts $figures [format "reference %s %s %s late %.3f early %.3f" $condition $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      puts $figures [format "port %s %s input slack_max %s slack_min %s" $condition $name \
        [get_property $port slack_max] [get_property $port slack_min]]
    } else {
      puts $figures [format "port %s %s output slack_max %s slack_min %s arrival_max %s arrival_min %s" $condition $name \
        [get_property $port slack_max] [get_property $port slack_min] \
        [worst $port arrival_max] [worst $port arrival_min]]
    }
  }
}

# Insertion delay from the clock pin to the register and SRAM clock pins,
# nominal as in the model. Arrivals of the falling edge count from its own time.
proc insertion {condition} {
  global figures block
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
    set sinks [all_registers -clock $name -clock_pins]
    set registers [lmap pin $sinks {
      if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
      set pin
    }]
    set figure "insertion $condition $name"
    foreach edge {rise fall} {
      set offset [set ${edge}_time]
      set early [lmap pin $sinks {expr {[get_property $pin arrival_min_$edge] - $offset}}]
      set late [lmap pin $sinks {expr {[get_property $pin arrival_max_$edge] - $offset}}]
      append figure [format " min_%s %.3f max_%s %.3f" $edge [tcl::mathfunc::min {*}$early] $edge [tcl::mathfunc::max {*}$late]]
    }
    # the registers alone, late arrivals, for their skew and mean
    set late [lmap pin $registers {expr {[get_property $pin arrival_max_rise] - $rise_time}}]
    append figure [format " register_min %.3f register_max %.3f register_mean %.3f registers %d macros %d" \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [llength $registers] [expr {[llength $sinks] - [llength $registers]}]]
    puts $figures $figure
  }
}

# as the model was written: ideal drivers
ports ideal
unset_timing_derate
insertion ideal

# sign-off conditions: the derates back, and the block's driving cell on every input
read_sdc $::env(CDE_CONDITIONS)
ports driven
unset_timing_derate
insertion driven
close $figures
