# TOOL COMMANDS
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck
