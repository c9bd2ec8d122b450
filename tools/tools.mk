# SYNTHESIS, ROUTER, SIMULATOR, EQUIVALENCE CHECKER
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
export SYNTH_EXE PNR_EXE SIM_EXE EQUIV_EXE

SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
PNR_CMD = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_ROUTE_CMD = $(PNR_EXE) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
EQUIV_CMD = tools/equiv.sh
SIM_CMD = $(SIM_EXE) sim
SYNTH_INPUTS = tools/synth.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
