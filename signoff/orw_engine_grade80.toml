# ==============================================================================
# orw_engine_grade80.toml : modes and power goal of the 80 MHz grade
# ==============================================================================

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
# Power goal
# ------------------------------------------------------------------------------

# The Liberty part of the workload power at least 10% below release 2.0's
# 84.3 mW, plus the 50 mW that the limits add for the SRAMs.
[[goal]]
figure = "power_mw"
max    = 125.9
