# ==============================================================================
# tools.mk : tool commands and options used by the flow
# ==============================================================================

# Synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SUMMARY = awk '/^(cells|registers|area) [0-9]/ && !seen[$$0]++'

# Placement and routing (OpenROAD command line and Tcl)
PNR          ?= laypnr
PNR_CMD       = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation
SIM          ?= poppy
SIM_CMD       = $(SIM) sim

# Equivalence
EQUIV        ?= eqcheck
EQUIV_CMD     = $(EQUIV) --config

# Stage hooks with tool-specific commands
FLOW_HOOKS    = tools/hooks
