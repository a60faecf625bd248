# ==============================================================================
# orw_engine_wide_90.toml : sign-off of the wide-bank derivative at 90 MHz
# ==============================================================================

include = ["signoff/orw_engine_wide.limits.toml", "signoff/orw_engine_common.toml",
           "signoff/orw_engine_wide_banks.toml",
           "signoff/orw_engine_grade90.toml"]
design  = "design_wide.json"

# ------------------------------------------------------------------------------
# Goals of the derivative
# ------------------------------------------------------------------------------

# The banks give the fill and the warp a port each, so the descent sequence
# is held to 0.90, above the limits' 0.8.
[[goal]]
figure = "bench_sustained_cells_per_cycle"
min    = 0.9

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/wide/flow/synth/orw_engine.v"
def   = "build/wide/flow/eco/orw_engine.def"
gds   = "build/wide/flow/eco/orw_engine.gds"
