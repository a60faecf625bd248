# ==============================================================================
# orw_engine_wide_banks.toml : image banks of the wide-bank derivative
# ==============================================================================

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/wide/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = "build/wide/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tests/strict/orw_strict_sram.sv", "tests/strict/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "simulation model of a kit macro, a wrapper of orw_strict_sram, whose read data lasts one core clock period by a delay"
