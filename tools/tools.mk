# Synthesis and layout commands

# Synthesis reads a Tcl script of its own
SYNTH_TOOL ?= gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# The router takes OpenROAD's Tcl, one stage script at a time
LAYOUT_TOOL ?= laypnr
LAYOUT = $(LAYOUT_TOOL) -exit

# Equivalence checker, run by its own wrapper
EQUIVALENCE ?= tools/eqcheck.sh

# Four-state check of the control outputs after reset
XCHECK ?= tools/poppy_xcheck.sh
