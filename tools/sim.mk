# SIMULATION
SIM_THREADS ?= 2

# Four-state run that compiles and simulates in one call, and exits nonzero on an error or a failed
# assertion.
SIM4 := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# Gate-level netlists run from the cells' functions without their timing.
SIM_GATE_FLAGS := -nospecify
