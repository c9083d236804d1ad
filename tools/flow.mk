# dmu tool commands

# Versions, as listed in tools/README.rst
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis
SYNTH_THREADS ?= 8
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# Place and route
LAYOUT_THREADS ?= 8
LAYOUT_CMD = $(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit
LAYOUT_HOOKS = $(PROJECT_ROOT)/tools/hooks
CTS_SKEW_ARGS = -max_skew $(CTS_MAX_SKEW)

# Equivalence
EQUIV_CMD = $(EQUIV_EXE) --config
