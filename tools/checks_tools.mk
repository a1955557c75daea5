# Tool commands of the project's own checks

# Four-state netlist simulation, called by the check scripts
NETLIST_SIMULATOR := $(CURDIR)/tools/simulate_netlist.sh
export NETLIST_SIMULATOR

# Timing sessions on the layout databases
TIMING_SHELL := laypnr -exit

# Equivalence of a netlist with the RTL
EQUIVALENCE := python3 tools/equivalence.py
