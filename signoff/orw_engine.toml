# ==============================================================================
# orw_engine.toml : sign-off of orw_engine at 80 MHz
# ==============================================================================

include = ["signoff/orw_engine.limits.toml", "signoff/orw_engine_common.toml",
           "signoff/orw_engine_banks.toml",
           "signoff/orw_engine_grade80.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/orw_engine.v"
def   = "build/flow/eco/orw_engine.def"
gds   = "build/flow/eco/orw_engine.gds"
