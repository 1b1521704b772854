# Verilog netlist of a layout database, without physical-only cells

read_db $::env(CDE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CDE_NETLIST)
