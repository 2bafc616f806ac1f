# CHECK COMMANDS
# The project's own checks run the equivalence prover and the simulator through these variables.

# Proves EQUIV_NETLIST equal to the RTL; the Makefile passes the settings as EQUIV_* variables.
EQUIV         = tools/equiv.sh

# Four-state simulation that compiles and runs at once, and exits 1 on $error. Gate-level runs
# use the cell models without their specify blocks, which hold no delays.
SIM_TOOL     ?= poppy
SIMULATE      = $(SIM_TOOL) sim --threads 4
GATE_SIM      = $(SIMULATE) -nospecify
