# ==============================================================================
# orw_engine_compact.toml : sign-off of the compact derivative at 80 MHz
# ==============================================================================

include = ["signoff/orw_engine_compact.limits.toml", "signoff/orw_engine_common.toml",
           "signoff/orw_engine_banks.toml",
           "signoff/orw_engine_grade80.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/orw_engine.v"
def   = "build/compact/flow/eco/orw_engine.def"
gds   = "build/compact/flow/eco/orw_engine.gds"
