# ==============================================================================
# orw_engine_wide.toml : sign-off of the wide-bank derivative at 80 MHz
# ==============================================================================

include = ["signoff/orw_engine_wide.limits.toml", "signoff/orw_engine_common.toml",
           "signoff/orw_engine_grade80.toml"]
design  = "design_wide.json"

# ------------------------------------------------------------------------------
# Banks of 32-bit words
# ------------------------------------------------------------------------------

# The run-time views of the wide banks, made by scripts/make_macro_views.py
# with the pin limit and gate area of the other SRAMs, and the strict model
# of tests/strict. The common file's entries serve the terrain SRAMs.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/wide/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = "build/wide/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tests/strict/orw_strict_sram.sv", "tests/strict/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "simulation model of a kit macro, a wrapper of orw_strict_sram, whose read data lasts one core clock period by a delay"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/wide/flow/synth/orw_engine.v"
def   = "build/wide/flow/eco/orw_engine.def"
gds   = "build/wide/flow/eco/orw_engine.gds"
