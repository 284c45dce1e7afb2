# Simulator command lines for the project's own checks

SIM_THREADS ?= 4

# Four-state run of a file list with its root module. Specify blocks stay off, so
# that the kit's cell models act as zero-delay functions that start at X.
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# One testbench run in four states: file list, root module, seed
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
