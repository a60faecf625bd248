# ==============================================================================
# sim.mk : simulator options for netlist and four-state runs
# ==============================================================================

SIM_THREADS            ?= 4
SIM_RUN_SEED           ?= 1

# ------------------------------------------------------------------------------
# Netlist runs
# ------------------------------------------------------------------------------

# The kit's flop models take UNIT_DELAY as their clock-to-output delay,
# while buffers and clock gates switch at once. One unit there keeps a
# zero-delay clock tree from racing the data.
SIM_GATE_OPTIONS        = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
                          --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_RUN_SEED)

# $(call sim_gate,TOP,FILE_LIST,PLUSARGS)
sim_gate = $(SIM_CMD) $(SIM_GATE_OPTIONS) --top $(1) -f $(2) $(3)

# ------------------------------------------------------------------------------
# Four-state RTL runs
# ------------------------------------------------------------------------------

# Assertions are dropped because the RTL's own checks fail on the unknown
# state before reset, which is where these runs start.
SIM_FOUR_STATE_OPTIONS  = -DFUNCTIONAL -DUNIT_DELAY= --no-assert \
                          --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_RUN_SEED)

# $(call sim_four_state,TOP,FILE_LIST,PLUSARGS)
sim_four_state = $(SIM_CMD) $(SIM_FOUR_STATE_OPTIONS) --top $(1) -f $(2) $(3)
