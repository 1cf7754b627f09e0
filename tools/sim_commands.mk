# Simulator commands for the checks

# Each command takes -f FILES and --top TOP after it. Gate-level netlists run in four
# states from X with the kit's cell models, with their specify blocks left out.
CHECK_SIMULATE_THREADS ?= 4
CHECK_SIMULATE = $(SIMULATOR) sim --threads $(CHECK_SIMULATE_THREADS)
CHECK_SIMULATE_GATES = $(CHECK_SIMULATE) -nospecify

# The testbench in four states, for tb/run_bench.sh --simulator
BENCH_SIMULATE := $(SIMULATOR) sim --timescale 1ns/1ps
export BENCH_SIMULATE
