# Lintonite-CDE, split-band chromatic dispersion estimator, 1.25 GHz speed grade:
# the specification's limits. Everything but the core clock period and the
# SRAM supply currents is as in the 1.0625 GHz limits.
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

# core clock, 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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

# supply currents of the SRAMs for the drop analysis: the 1.0625 GHz figures
# (3.0, 1.2 and 0.4 mW) times 1.25 / 1.0625, rounded up
[power]
macro_mw = { fakeram7_64x256 = 3.53, fakeram7_256x32 = 1.42, fakeram_32x46 = 0.48 }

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

# the outline of the 1.0625 GHz grade, so that either grade takes the same place
# on the chip: die 143.532 x 177.660 um (core 135.972 x 170.100 um, aspect 1.251)
[[goal]]
figure = "die_area_um2"
max = 25500
