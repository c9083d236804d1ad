# Simulator command of the power runs

# Run the netlist without cell timing, on two threads a test, so that both tests fit in four cores
POWER_SIM_THREADS ?= 2
SIM_POWER = $(SIM_NETLIST) --threads $(POWER_SIM_THREADS)
