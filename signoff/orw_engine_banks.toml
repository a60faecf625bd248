# ==============================================================================
# orw_engine_banks.toml : image banks of the released build
# ==============================================================================

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"
model = ["tests/strict/orw_strict_sram.sv", "tests/strict/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_8x1024_8"
reason = "simulation model of a kit macro, a wrapper of orw_strict_sram, whose read data lasts one core clock period by a delay"
