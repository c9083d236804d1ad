# Simulator commands of the own simulations

# Four states from X, with no random start
SIM_FOUR_STATE = $(SIM_EXE) sim --timescale 1ns/1ps

# Netlists run with the kit's cell models and without their timing
SIM_NETLIST = $(SIM_FOUR_STATE) -nospecify
