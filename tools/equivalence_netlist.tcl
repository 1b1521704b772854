# The placed netlist for the equivalence check: no taps, and no scan_out
# ports, which the RTL ties low and the chains now drive.

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CDE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(CDE_NETLIST)
