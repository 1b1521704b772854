# Simulator and router commands of the project's own checks (scripts/checks.mk)

CHECK_THREADS ?= 3

# four-state simulation of the RTL, and of netlists with the kit's cell
# models, their specify blocks off
CHECK_SIM      = $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_GATE_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# the testbench in four states on one thread, for the long run
BENCH_SIM      = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1
# The simulator seeds $urandom from its own option, not from the bench's
# $urandom(seed), so a run's +seed must be passed to it as well, or every
# seed gives the same stimulus. $(1) is the seed.
BENCH_SIM_SEED = --seed $(1)

# the router on a script of OpenROAD commands
CHECK_PNR      = $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS)

# the router's warning for a constraint that names nothing, which does not stop it
PNR_UNMATCHED  = WARNING STA-[0-9]+\] .*(not found|does nothing)
