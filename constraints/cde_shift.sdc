# Lintonite-CDE, scan shift mode. Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# clk and cfg_clk, both from the tester at 100 MHz and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical Liberty view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256 */fakeram7_256x32}]

# Scan shift: the tester holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ports
# Both clocks come from the tester in phase. The register port is budgeted
# against cfg_clk, whose flops drive and take it, as in func. Against clk,
# whose tree arrives 140 ps later, cfg_rdata and cfg_ack asked for hold
# buffers that only shift needed.
set core_inputs [get_ports {rst_n in_* scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
set core_outputs [get_ports {sts_* scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 2000 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs

set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 $register_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_inputs
set register_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 $register_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_outputs

# D pins between the two clocks
# While scan_en is high every flop loads SI, so a D pin captures nothing in
# shift. Between clk and cfg_clk the D paths are the register port's
# crossings, which func treats as asynchronous, and timing their hold against
# the two trees' latencies here only added delay to them. The SI paths
# between the clocks, through the lockup latches, stay timed.
set clk_data [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set cfg_data [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -to $clk_data
set_false_path -hold -from [get_clocks clk] -to $cfg_data
