# ==============================================================================
# orw_engine.toml : sign-off configuration of orw_engine
# ==============================================================================

include = ["signoff/orw_engine.limits.toml", "signoff/orw_engine_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/orw_engine.v"
def   = "build/flow/eco/orw_engine.def"
gds   = "build/flow/eco/orw_engine.gds"
