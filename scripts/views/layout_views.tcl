# Abstract, netlists and parasitics of the routed block

read_db $::env(CDE_DB)
set out $::env(CDE_OUT)

# Every layer that holds metal is closed over the whole block, so the top
# sees the pins and the supply straps and nothing else.
write_abstract_lef -bloat_occupied_layers $out/cde.lef

# netlists without the physical-only cells
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $out/cde.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/cde.pg.v

# The kit's extraction rules hold one model, so the slow and the fast file
# carry the same extraction.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/cde_ss.spef
file copy -force $out/cde_ss.spef $out/cde_ff.spef
