# Lintonite-CDE, split-band chromatic dispersion estimator, 64-lane derivative:
# the specification's limits. The clocks, ports, modes, layers and drop limit
# are those of the 32-lane product at 1.0625 GHz.
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 55,000 placed standard cells
cells = 110000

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

# supply currents of the SRAMs for the drop analysis: the 32-lane figures (3.0,
# 1.2 and 0.4 mW) times each macro's accesses per cycle at 64 lanes over those
# at 32 lanes, rounded up. A lag bank is accessed in every cycle instead of
# every other (2.0), a history bank 18.5 times in a 512-cycle sweep instead of
# 20.5 times in a 1,024-cycle one (1.805), a slice buffer as before (1.0).
[power]
macro_mw = { fakeram7_64x256 = 5.5, fakeram7_256x32 = 2.4, fakeram_32x46 = 0.4 }

# sustained throughput: a sweep takes 32,768 / lanes cycles
[[goal]]
figure = "sweep_lane_cycles"
value = "bench_sweep_cycles * bench_lanes"
max = 32768

# correlator lanes: the derivative is built at 64
[[goal]]
figure = "bench_lanes"
min = 64
max = 64

# a sweep in 32,768 / 64 cycles
[[goal]]
figure = "bench_sweep_cycles"
max = 512

# outline at the specification's 46% starting utilization of the 64-lane netlist:
# about 28,400 um2 of die, with 0.5% over the 28,362.2 um2 that the same
# RTL family without its fine clock gates gave at 64 lanes
[[goal]]
figure = "die_area_um2"
max = 28500
