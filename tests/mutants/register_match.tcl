# Mutant against the RTL of one unit, register by register.

set test_enable_held 1
set unmatched {}
set depth 1
set parameters {}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option]
  switch -- $option {
    -free      { set test_enable_held 0 }
    -unmatched { set argv [lassign $argv name]; lappend unmatched $name }
    -depth     { set argv [lassign $argv depth] }
    -lanes     { set argv [lassign $argv lanes]; set parameters [list -G LANES=$lanes] }
    default    { error "unknown option $option" }
  }
}
lassign $argv work unit patch
set sources [lrange $argv 3 end]
if {$work eq "" || $unit eq "" || $patch eq "" || [llength $sources] == 0} {
  error "usage: yosys -c register_match.tcl -- \[-free\] \[-unmatched NAME\]... \[-depth N\] \[-lanes N\] WORK UNIT PATCH FILES..."
}

# patched copy of the one file that the mutant changes
file mkdir $work
set channel [open $patch]
set patch_text [read $channel]
close $channel
if {![regexp -line {^\+\+\+ b/(\S+)} $patch_text -> patched]} {
  error "$patch names no file"
}
set mutant_file [file normalize $work]/[file tail $patched]
exec patch -s -o $mutant_file $patched $patch
set mutant_sources [lmap source $sources {expr {$source eq $patched ? $mutant_file : $source}}]

# The gated flops become flops with an enable on the unit's clock, so that
# a branch behind a closed gate is never taken, as in the layout. A latch
# left over or a flop on another clock means that a gate was not recognized.
proc read_unit {name files} {
  global unit parameters test_enable_held
  yosys read_slang --ignore-assertions --top $unit {*}$parameters tests/mutants/icg_model.sv {*}$files
  yosys hierarchy -top $unit
  yosys proc
  yosys flatten
  yosys memory
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  yosys select -assert-none t:\$dlatch
  yosys select -assert-none t:\$*dff* %ci1:+\[CLK\] w:* %i w:clk %d
  if {$test_enable_held} {
    yosys delete -port $unit/test_enable
    yosys cd $unit
    yosys connect -set test_enable 1'b0
    yosys cd ..
    yosys opt_clean
  }
  yosys rename $unit $name
  yosys design -stash $name
}

read_unit rtl $sources
read_unit mutant $mutant_sources
yosys design -copy-from rtl -as rtl rtl
yosys design -copy-from mutant -as mutant mutant

# A register that may differ in reachable states is left unpaired, and the
# induction then has to show that nothing reads the difference.
set blacklist $work/unmatched.txt
set channel [open $blacklist w]
puts -nonewline $channel [join $unmatched \n]
close $channel

yosys equiv_make -blacklist $blacklist rtl mutant equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple
yosys equiv_induct -seq $depth
yosys equiv_status -assert
