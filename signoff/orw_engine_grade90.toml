# ==============================================================================
# orw_engine_grade90.toml : modes and power goal of the 90 MHz grade
# ==============================================================================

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
