# ==============================================================================
# orw_engine.toml : sign-off configuration of orw_engine
# ==============================================================================

include = ["signoff/orw_engine.limits.toml", "signoff/orw_engine_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes, 80 MHz grade
# ------------------------------------------------------------------------------

# The functional constraints default to the 12.5 ns core period.
[[mode]]
name = "func"
sdc  = ["constraints/orw_engine_func.sdc"]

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
# Power goal
# ------------------------------------------------------------------------------

# The Liberty part of the workload power at least 10% below release 2.0's
# 84.3 mW, plus the 50 mW that the limits add for the SRAMs.
[[goal]]
figure = "power_mw"
max    = 125.9
