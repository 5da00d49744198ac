# Simulator options of the project's own runs

# One thread and a fixed seed, so that a run repeats exactly
SIM_RTL_OPTIONS := sim --threads 1 --build-threads 1 --seed 1

# Option words before a file list and before the top module's name
SIM_LIST_OPTION := -f
SIM_TOP_OPTION := --top

# Netlist runs take the kit's cell models without their timing
SIM_GATE_OPTIONS := -nospecify

# Scan shift runs on the final netlists
SIM_NETLIST_FLAGS := sim -nospecify +define+FUNCTIONAL --seed 1 --threads 1 --build-threads 1

# Option word that sets a parameter of the top module, as NAME=VALUE
SIM_PARAMETER_OPTION := -G
