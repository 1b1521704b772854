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

# every port on the tester's clock
set inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
