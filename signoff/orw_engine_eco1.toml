# ==============================================================================
# orw_engine_eco1.toml : sign-off configuration of release 1.1
# ==============================================================================

include = ["signoff/orw_engine.limits.toml", "signoff/orw_engine_common.toml"]
design  = "build/eco1/design.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

# The netlist is the patched RTL's, synthesized apart, so that equivalence
# proves the changed layout against the changed RTL.
[files]
synth = "build/eco1/synth/orw_engine.v"
def   = "build/flow/eco1/orw_engine.def"
gds   = "build/flow/eco1/orw_engine.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/eco/orw_engine.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.1 is a metal-only change of the routed 1.0 design on its spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# One net for each spare cell's output, the nets that gain a spare input or
# lose a moved pin, and the tie nets of the two groups used
[[goal]]
figure = "nets_rerouted"
max    = 34
