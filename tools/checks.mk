# Simulator settings for the project's own checks

POPPY ?= poppy
CHECK_THREADS = 2

# Four-state simulation, compiled and run in one call
# Specify blocks are off because the netlists carry no delays. Files without a timescale take 1 ns.
# The build takes more threads than the run unless it is held to them too.
SIMULATOR = $(POPPY) sim
SIMULATOR_OPTIONS = --timescale 1ns/1ps -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
SIMULATOR_TOP = --top
SIMULATOR_LIBRARY = -v
SIMULATOR_DEFINE = -D
