# ==============================================================================
# orw_engine_wide_90.toml : sign-off of the wide-bank derivative at 90 MHz
# ==============================================================================

include = ["signoff/orw_engine_wide.limits.toml", "signoff/orw_engine_common.toml",
           "signoff/orw_engine_wide_banks.toml",
           "signoff/orw_engine_grade90.toml"]
design  = "design_wide.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/wide/flow/synth/orw_engine.v"
def   = "build/wide/flow/eco/orw_engine.def"
gds   = "build/wide/flow/eco/orw_engine.gds"
