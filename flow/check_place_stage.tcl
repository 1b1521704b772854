# Placement checks (POST_DETAIL_PLACE_TCL)
#
# The run stops here on an illegal placement, an endpoint that no constraint
# reaches, or a register without a clock.

check_placement -verbose

set findings $::env(REPORTS_DIR)/check_setup.txt
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose > $findings
set channel [open $findings]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  error "the constraints leave endpoints or registers untimed"
}

write_def $::env(RESULTS_DIR)/3_place.def
