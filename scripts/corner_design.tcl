# The design at one corner, with its constraints
#
# CDE_DB and CDE_SDC name the database and its constraints, library_corner
# the libraries' corner (TT, SS or FF) and sdc_copy the copy of the
# constraints that is read.

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $libraries/asap7sc7p5t_*_${library_corner}_nldm_*.lib*]] {
  if {[regexp {FAKE|SRAM} $file]} continue
  read_liberty $file
}
foreach sram {fakeram_32x46 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $libraries/$sram.lib
}
read_db $::env(CDE_DB)

# The flow names the slow library on every driving cell, so a copy without
# that name is read at every corner.
set channel [open $::env(CDE_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $channel] ""]
close $channel
set channel [open $sdc_copy w]
puts -nonewline $channel $constraints
close $channel
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
