# simulator and timer of the project's own checks

# four-state simulation: $(1) file list, $(2) testbench top, $(3) seed, $(4) plusargs
FOUR_STATE_SIM = poppy sim --threads 4 -f $(1) --top $(2) --seed $(3) $(4)

# the testbenches on the RTL: $(1) file list, $(2) testbench top, $(3) seed, $(4) plusargs;
# BENCH_THREADS caps the threads of each run, its build included
BENCH_THREADS ?= 4
BENCH_SIM = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4)

# a parameter of the testbench's top: $(1) name, $(2) value
BENCH_PARAM = -G$(1)=$(2)

# Netlists run without their cells' specify blocks, so every cell is a zero
# delay gate; the scan check gives its flop models their own 10 ps.
NETLIST_SIM = poppy sim --threads 4 -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# flat timing across the hierarchy, one session a corner and mode
FLAT_TIMER = laypnr -no_init -no_splash -threads 1 -exit

# clock latency of each level, one session a corner
CLOCK_SKEW_TIMER = laypnr -no_init -no_splash -threads 1 -exit

# the hand-off constraints: the originals with the sign-off helpers resolved,
# and the stand-alone files timed against them, one session a mode
STANDALONE_TIMER = laypnr -no_init -no_splash -threads 1 -exit
