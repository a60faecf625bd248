# ==============================================================================
# orw_engine_90.toml : sign-off of orw_engine at the 90 MHz grade
# ==============================================================================

include = ["signoff/orw_engine.limits.toml", "signoff/orw_engine_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes, 90 MHz grade
# ------------------------------------------------------------------------------

# The same layout and limits as the 80 MHz grade. The functional constraints
# take the core period from CORE_PERIOD, so every corner of mode func is
# timed at 11.111 ns. Mode shift stays at 40 ns.
[[mode]]
name = "func"
sdc  = ["constraints/orw_engine_func.sdc"]
vars = { CORE_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc  = ["constraints/orw_engine_shift.sdc"]

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/orw_engine.v"
def   = "build/flow/eco/orw_engine.def"
gds   = "build/flow/eco/orw_engine.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run gives the activity at the grade's own core period.
[power]
workload = "test=workload +period_ns=11.111"

# The Liberty part at least 10% below release 2.0's 94.7 mW, plus the 50 mW
# that the limits add for the SRAMs.
[[goal]]
figure = "power_mw"
max    = 135.2
