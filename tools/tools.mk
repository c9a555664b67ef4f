# TOOL COMMANDS
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# LAYOUT
# The kit's flow runs on the router, which reads OpenROAD's Tcl.
OPENROAD_EXE := $(PNR_EXE)

# SYNTHESIS
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)
