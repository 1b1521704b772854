# Lintonite-CDE, split-band chromatic dispersion estimator: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 50,000 placed standard cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register port clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# spectrum from the abutting FFT, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# status, south edge
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# register port, south edge, on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# supply currents of the SRAMs for the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x32 = 1.2, fakeram_32x46 = 0.4 }

# sustained throughput: a sweep takes 32,768 / lanes cycles
[[goal]]
figure = "sweep_lane_cycles"
value = "bench_sweep_cycles * bench_lanes"
max = 32768

# correlator lanes, accepted range
[[goal]]
figure = "bench_lanes"
min = 16
max = 64

# outline at the specification's 46% starting utilization, fixed at RTL freeze:
# die 143.532 x 177.660 um (core 135.972 x 170.100 um, aspect 1.251)
[[goal]]
figure = "die_area_um2"
max = 25500
