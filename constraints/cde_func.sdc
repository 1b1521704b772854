# Lintonite-CDE, functional mode. Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# clk, core clock
# CDE_CLK_PERIOD gives the period of the speed grade in hand, 941 ps at 1.0625 GHz and 800 ps at 1.25 GHz.
set clk_period 941
if {[info exists ::env(CDE_CLK_PERIOD)]} {
  set clk_period $::env(CDE_CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk, register port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical Liberty view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram7_64x256 */fakeram7_256x32}]

# Scan shift is off in this mode: scan_en is tied low by the tester, which also fixes the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# spectrum, west edge, from the abutting FFT on clk
set spectrum [get_ports {in_valid in_start in_xi[*] in_xq[*] in_yi[*] in_yq[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 330 $spectrum
set_input_delay {*}[at_mean_arrival clk] -min 0 $spectrum

# status, south edge, on clk
set status [get_ports {sts_busy sts_done sts_error}]
set_output_delay {*}[at_mean_arrival clk] -max 470 $status
set_output_delay {*}[at_mean_arrival clk] -min 0 $status

# register port, south edge, on cfg_clk
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 $register_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_inputs
set register_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 $register_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $register_outputs

# cfg_clk to clk
# The request flop toggles into a two-flop synchronizer, and the address, write flag and write data
# stay stable for the synchronizer's two clk cycles before clk takes them. One clk period keeps their skew well inside that.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# clk to cfg_clk
# The acknowledge toggles into a two-flop synchronizer on cfg_clk, and the read data stay stable until cfg_clk takes them
# on the synchronized acknowledge. One clk period keeps their skew well inside the synchronizer's two cfg_clk cycles.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# resets
# rst_n asserts asynchronously and reaches only its reset synchronizer, so its release is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so a hold check on it is meaningless.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n asserts asynchronously and reaches only its reset synchronizer, so its release is bounded to one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no clock, so a hold check on it is meaningless.
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# Outside scan shift the tester holds scan_in low, and with scan_en low the flops ignore their scan inputs anyway.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out shows the last flop of each chain and carries no data in this mode. The bound keeps the path timed.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out has no clock in this mode, so a hold check on it is meaningless.
set_false_path -hold -to [get_ports {scan_out[*]}]
