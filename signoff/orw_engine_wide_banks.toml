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

# ------------------------------------------------------------------------------
# Extra testbenches
# ------------------------------------------------------------------------------

# A core reset from twelve random start states, after which the ports must
# stay idle for 2,000 cycles with no start written (interface 7.2). In a
# start whose synchronized reset is low from the first instant, the reset
# sees no falling edge, and only the forced advance of the tile manager
# opens the stage gates that clear a stale valid cell.
[[extra_bench]]
top      = "orw_reset_start_tb"
files    = ["tests/extra/orw_reset_start_tb.sv"]
inc      = ["tests/extra"]
plusargs = ["+verilator+rand+reset+2 +verilator+seed+1", "+verilator+rand+reset+2 +verilator+seed+2",
            "+verilator+rand+reset+2 +verilator+seed+3", "+verilator+rand+reset+2 +verilator+seed+4",
            "+verilator+rand+reset+2 +verilator+seed+5", "+verilator+rand+reset+2 +verilator+seed+6",
            "+verilator+rand+reset+2 +verilator+seed+7", "+verilator+rand+reset+2 +verilator+seed+8",
            "+verilator+rand+reset+2 +verilator+seed+9", "+verilator+rand+reset+2 +verilator+seed+10",
            "+verilator+rand+reset+2 +verilator+seed+11", "+verilator+rand+reset+2 +verilator+seed+12"]
